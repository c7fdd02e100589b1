module icb_tb #(
  parameter int WINDOW_DEPTH = 28
);
  import icb_ref_pkg::*;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] AGE_LIMIT = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ACCEPTED = 12'h010;
  localparam logic [11:0] DROPPED = 12'h014;
  localparam logic [11:0] REPLACED = 12'h018;
  localparam logic [11:0] SYNCS = 12'h01C;
  localparam logic [11:0] RESPONSES = 12'h020;
  localparam logic [11:0] EMITTED = 12'h024;
  localparam logic [11:0] STALL_CYCLES = 12'h028;

  localparam int FIFO_DEPTH = 128;

  // clocks, with pclk at an odd phase against clk
  real period_ns;
  logic clk;
  logic pclk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  // resets, with the neighbours released a little apart from the ICB
  logic rst_n;
  logic presetn;
  logic neighbour_rst_n;

  // ports
  logic         ing_valid [4];
  logic [127:0] ing_flit [4];
  logic         ing_credit [4];
  logic         rsp_valid [4];
  logic [23:0]  rsp_data [4];
  logic         rsp_credit [4];
  logic         egr_valid [4];
  logic [127:0] egr_flit [4];
  logic         egr_credit [4];
  logic [15:0]  ack_valid;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  icb dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .ing0_valid  (ing_valid[0]),
    .ing0_flit   (ing_flit[0]),
    .ing0_credit (ing_credit[0]),
    .ing1_valid  (ing_valid[1]),
    .ing1_flit   (ing_flit[1]),
    .ing1_credit (ing_credit[1]),
    .ing2_valid  (ing_valid[2]),
    .ing2_flit   (ing_flit[2]),
    .ing2_credit (ing_credit[2]),
    .ing3_valid  (ing_valid[3]),
    .ing3_flit   (ing_flit[3]),
    .ing3_credit (ing_credit[3]),
    .rsp0_valid  (rsp_valid[0]),
    .rsp0_data   (rsp_data[0]),
    .rsp0_credit (rsp_credit[0]),
    .rsp1_valid  (rsp_valid[1]),
    .rsp1_data   (rsp_data[1]),
    .rsp1_credit (rsp_credit[1]),
    .rsp2_valid  (rsp_valid[2]),
    .rsp2_data   (rsp_data[2]),
    .rsp2_credit (rsp_credit[2]),
    .rsp3_valid  (rsp_valid[3]),
    .rsp3_data   (rsp_data[3]),
    .rsp3_credit (rsp_credit[3]),
    .egr0_valid  (egr_valid[0]),
    .egr0_flit   (egr_flit[0]),
    .egr0_credit (egr_credit[0]),
    .egr1_valid  (egr_valid[1]),
    .egr1_flit   (egr_flit[1]),
    .egr1_credit (egr_credit[1]),
    .egr2_valid  (egr_valid[2]),
    .egr2_flit   (egr_flit[2]),
    .egr2_credit (egr_credit[2]),
    .egr3_valid  (egr_valid[3]),
    .egr3_flit   (egr_flit[3]),
    .egr3_credit (egr_credit[3]),
    .ack_valid   (ack_valid),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  icb_scoreboard sb;
  string test_name;
  int errors;
  longint cycle;
  longint watchdog_cycles;

  function automatic void fail(string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

  // bench random numbers, independent of the simulator's generator
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog: run %s still going at cycle %0d", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // neighbour settings, changed by the tests between clock edges
  int  offer_percent [4];
  bit  router_enable [4];
  int  stop_depth [4];
  int  stop_drain_percent [4];
  bit  stop_hold [4];
  bit  stop_credit_hold [4];
  int  stop_credit_delay [4];
  int  requester_depth [4];
  int  requester_drain_percent [4];
  bit  requester_hold [4];
  bit  requester_credit_hold [4];
  int  requester_credit_delay [4];
  int  ack_delay_min;
  int  ack_delay_max;
  int  ack_extra_delay [16];
  bit  ack_hold [16];
  bit  stale_ack [16];
  bit  reset_noise;
  bit  idle_noise;

  // operation sources
  localparam int GEN_OFF = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_DISTINCT = 2;
  localparam int GEN_COPIES = 3;
  localparam int GEN_RICH = 4;

  int     gen_mode [4];
  int     gen_sync_one_in [4];
  int     gen_cover_percent [4];
  longint gen_sequence [4];
  flit_t  gen_recent [4][$];
  int     gen_since_sync [4];
  int     transaction_next [4];
  flit_t  gen_copy_base [4];

  function automatic logic [15:0] channel_vmid(int c);
    return 16'h0100 + 16'(c);
  endfunction

  function automatic flit_t fresh_op(int c, bit rich);
    logic [43:0] address;
    logic [2:0] level;
    bit vmid_all;
    bit asid_all;
    int pick;
    flit_t flit;
    address = {2'(c), 15'(gen_sequence[c]), 27'(random32())};
    gen_sequence[c]++;
    level = chance(12) ? 3'd1 : 3'd0;
    vmid_all = 0;
    asid_all = 0;
    if (rich) begin
      pick = random_range(0, 99);
      level = (pick < 50) ? 3'd0 : (pick < 70) ? 3'd1 : (pick < 85) ? 3'd2 : (pick < 95) ? 3'd3 : 3'd4;
      vmid_all = (level <= 3'd2) && chance(8);
      asid_all = chance(8);
    end
    flit = make_invalidation(rich ? chance(25) : chance(10), 2'(random_range(1, 3)), level,
                             vmid_all, vmid_all ? 16'(random32()) : channel_vmid(c),
                             asid_all, 16'(random_range(0, 15)), address);
    if (rich && chance(12)) begin
      flit[15:10] = 6'(random32());
      flit[127:92] = 36'({random32(), random32()});
    end
    return flit;
  endfunction

  // an op that the given one covers
  function automatic flit_t covered_op(flit_t base);
    flit_t flit;
    logic [2:0] level;
    logic [43:0] address;
    flit = base;
    level = level_of(base);
    address = address_of(base);
    for (int b = 0; b < 44; b++) begin
      if (b < kept_from(level)) address[b] = random32() % 2;
    end
    if (level > 0 && chance(50)) level = 3'(random_range(0, int'(level) - 1));
    flit[7:5] = level;
    flit[91:48] = address;
    if (vmid_all_of(base) && chance(50)) begin
      flit[8] = 1'b0;
      flit[31:16] = 16'(random32());
    end
    if (asid_all_of(base) && chance(50)) begin
      flit[9] = 1'b0;
      flit[47:32] = 16'(random32());
    end
    return flit;
  endfunction

  function automatic flit_t sync_op(int c, bit rich);
    flit_t flit;
    flit = make_sync({2'(c), 8'(random32())}, 14'(transaction_next[c]));
    transaction_next[c]++;
    if (rich && chance(25)) begin
      flit[91:3] = {random32(), random32(), random32()};
      flit[127:116] = 12'(random32());
    end
    return flit;
  endfunction

  function automatic flit_t illegal_op();
    flit_t flit;
    flit = {random32(), random32(), random32(), random32()};
    case (random_range(0, 2))
      0: flit[2:0] = 3'(random_range(3, 7));
      1: begin
        flit[2:0] = 3'(random_range(0, 1));
        flit[4:3] = 2'd0;
      end
      default: begin
        flit[2:0] = 3'(random_range(0, 1));
        flit[4:3] = 2'(random_range(1, 3));
        flit[7:5] = 3'(random_range(5, 7));
      end
    endcase
    return flit;
  endfunction

  function automatic flit_t next_op(int c);
    flit_t flit;
    bit rich;
    rich = (gen_mode[c] == GEN_RICH);
    if (gen_mode[c] == GEN_COPIES) return gen_copy_base[c];
    if (gen_mode[c] == GEN_DISTINCT) return fresh_op(c, 0);
    if (gen_sync_one_in[c] > 0 && gen_since_sync[c] > 0 && random_range(1, gen_sync_one_in[c]) == 1) begin
      gen_since_sync[c] = 0;
      gen_recent[c].delete();
      return sync_op(c, rich);
    end
    gen_since_sync[c]++;
    if (rich && chance(3)) return illegal_op();
    if (gen_recent[c].size() > 0 && chance(gen_cover_percent[c])) begin
      return covered_op(gen_recent[c][gen_recent[c].size() - 1 - (chance(25) ? random_range(0, gen_recent[c].size() - 1) : 0)]);
    end
    flit = fresh_op(c, rich);
    gen_recent[c].push_back(flit);
    if (gen_recent[c].size() > 4) void'(gen_recent[c].pop_front());
    return flit;
  endfunction

  // mesh router, one flit a cycle under credit
  flit_t  send_queue [4][$];
  int     router_credit [4];
  longint credits_received [4];
  longint first_credit_cycle [4];
  longint rst_release_cycle;
  longint neighbour_release_cycle;
  int     rst_low_edges;
  int     neighbour_low_edges;

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!neighbour_rst_n) begin
        router_credit[c] = 0;
        credits_received[c] = 0;
        first_credit_cycle[c] = -1;
        ing_valid[c] <= (reset_noise && !rst_n) ? random32() % 2 : 1'b0;
        ing_flit[c] <= {random32(), random32(), random32(), random32()};
      end else begin
        if (ing_credit[c]) begin
          router_credit[c]++;
          credits_received[c]++;
          if (first_credit_cycle[c] < 0) first_credit_cycle[c] = cycle;
          if (router_credit[c] > FIFO_DEPTH) fail($sformatf("ing%0d_credit returned more than %0d credits", c, FIFO_DEPTH));
        end
        if (gen_mode[c] != GEN_OFF && send_queue[c].size() == 0 && chance(offer_percent[c])) begin
          send_queue[c].push_back(next_op(c));
        end
        if (router_enable[c] && router_credit[c] > 0 && send_queue[c].size() > 0) begin
          router_credit[c]--;
          ing_valid[c] <= 1'b1;
          ing_flit[c] <= send_queue[c][0];
          sb.ingress(c, send_queue[c].pop_front(), cycle + 1);
        end else begin
          ing_valid[c] <= 1'b0;
          ing_flit[c] <= idle_noise ? {random32(), random32(), random32(), random32()} : '0;
        end
      end
    end
  end

  // cluster stops with a finite buffer each, credit returned one pulse a cycle
  flit_t  stop_buffer [4][$];
  longint stop_arrival [4][$];
  int     stop_credit_usable [4];
  bit     stop_pulse_last [4];
  int     stop_owed [4];
  longint stop_return_due [4][$];
  longint ack_due [16][$];
  longint ack_last_due [16];

  always @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (!neighbour_rst_n) begin
        stop_buffer[e].delete();
        stop_arrival[e].delete();
        stop_return_due[e].delete();
        stop_credit_usable[e] = 0;
        stop_pulse_last[e] = 0;
        stop_owed[e] = stop_depth[e];
        egr_credit[e] <= (reset_noise && !rst_n) ? random32() % 2 : 1'b0;
      end else begin
        if (egr_valid[e]) begin
          if (stop_credit_usable[e] <= 0) begin
            fail($sformatf("egr%0d_valid without credit (flit %h)", e, egr_flit[e]));
          end
          stop_credit_usable[e]--;
          stop_buffer[e].push_back(egr_flit[e]);
          stop_arrival[e].push_back(cycle);
          sb.egress(e, egr_flit[e], cycle);
        end
        if (stop_pulse_last[e]) stop_credit_usable[e]++;

        // deliver to the clusters
        if (!stop_hold[e] && stop_buffer[e].size() > 0 && stop_arrival[e][0] < cycle && chance(stop_drain_percent[e])) begin
          if (is_sync(stop_buffer[e][0])) begin
            for (int k = 4 * e; k < 4 * e + 4; k++) begin
              longint due;
              due = cycle + random_range(ack_delay_min, ack_delay_max) + ack_extra_delay[k];
              if (due <= ack_last_due[k]) due = ack_last_due[k] + 1;
              ack_last_due[k] = due;
              ack_due[k].push_back(due);
            end
          end
          void'(stop_buffer[e].pop_front());
          void'(stop_arrival[e].pop_front());
          stop_return_due[e].push_back(cycle + stop_credit_delay[e]);
        end
        while (stop_return_due[e].size() > 0 && stop_return_due[e][0] <= cycle) begin
          stop_owed[e]++;
          void'(stop_return_due[e].pop_front());
        end

        // credit from four cycles after the reset ends
        if (cycle >= neighbour_release_cycle + 4 && stop_owed[e] > 0 && !stop_credit_hold[e]) begin
          stop_owed[e]--;
          stop_pulse_last[e] = 1;
          egr_credit[e] <= 1'b1;
        end else begin
          stop_pulse_last[e] = 0;
          egr_credit[e] <= 1'b0;
        end
      end
    end
  end

  // one acknowledgment pulse per marker and cluster, in order
  always @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (!neighbour_rst_n) begin
        ack_due[k].delete();
        ack_last_due[k] = 0;
        ack_valid[k] <= (reset_noise && !rst_n) ? random32() % 2 : 1'b0;
      end else if (stale_ack[k]) begin
        stale_ack[k] = 0;
        ack_valid[k] <= 1'b1;
      end else if (!ack_hold[k] && ack_due[k].size() > 0 && ack_due[k][0] <= cycle + 1) begin
        void'(ack_due[k].pop_front());
        ack_valid[k] <= 1'b1;
        sb.ack(k, cycle + 1);
      end else begin
        ack_valid[k] <= 1'b0;
      end
    end
  end

  // requesters on the response channels
  int     requester_count [4];
  int     requester_credit_usable [4];
  bit     requester_pulse_last [4];
  int     requester_owed [4];
  longint requester_return_due [4][$];

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!neighbour_rst_n) begin
        requester_count[c] = 0;
        requester_credit_usable[c] = 0;
        requester_pulse_last[c] = 0;
        requester_owed[c] = requester_depth[c];
        requester_return_due[c].delete();
        rsp_credit[c] <= (reset_noise && !rst_n) ? random32() % 2 : 1'b0;
      end else begin
        if (rsp_valid[c]) begin
          if (requester_credit_usable[c] <= 0) fail($sformatf("rsp%0d_valid without credit", c));
          requester_credit_usable[c]--;
          requester_count[c]++;
          sb.response(c, rsp_data[c], cycle);
        end
        if (requester_pulse_last[c]) requester_credit_usable[c]++;
        if (!requester_hold[c] && requester_count[c] > 0 && chance(requester_drain_percent[c])) begin
          requester_count[c]--;
          requester_return_due[c].push_back(cycle + requester_credit_delay[c]);
        end
        while (requester_return_due[c].size() > 0 && requester_return_due[c][0] <= cycle) begin
          requester_owed[c]++;
          void'(requester_return_due[c].pop_front());
        end
        if (cycle >= neighbour_release_cycle + 4 && requester_owed[c] > 0 && !requester_credit_hold[c]) begin
          requester_owed[c]--;
          requester_pulse_last[c] = 1;
          rsp_credit[c] <= 1'b1;
        end else begin
          requester_pulse_last[c] = 0;
          rsp_credit[c] <= 1'b0;
        end
      end
    end
  end

  // no valid or credit leaves the ICB in reset, nor reaches a neighbour in reset
  always @(posedge clk) begin
    if (!rst_n) rst_low_edges++;
    else rst_low_edges = 0;
    if (!neighbour_rst_n) neighbour_low_edges++;
    else neighbour_low_edges = 0;
    for (int c = 0; c < 4; c++) begin
      if (rst_low_edges >= 2 && (ing_credit[c] || egr_valid[c] || rsp_valid[c])) begin
        fail($sformatf("channel %0d output high during rst_n (credit %b egress %b response %b)", c, ing_credit[c],
                       egr_valid[c], rsp_valid[c]));
      end
      if (rst_n && neighbour_low_edges >= 1 && (ing_credit[c] || egr_valid[c] || rsp_valid[c])) begin
        fail($sformatf("channel %0d output high while its neighbour is in reset", c));
      end
    end
  end

  // APB master on pclk
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int waits);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready) break;
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    int waits;
    apb_access(1, address, wdata, rdata, error, waits);
    if (error) fail($sformatf("APB write to %h ended with pslverr", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    bit error;
    int waits;
    apb_access(0, address, 0, rdata, error, waits);
    if (error) fail($sformatf("APB read of %h ended with pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if (rdata !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, rdata, expected));
  endtask

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_markers(int count, int limit, output bit reached);
    int waited;
    waited = 0;
    reached = 1;
    while (sb.markers_seen() < count || sb.item_seen[sb.marker_item[count - 1]] < 4) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        reached = 0;
        return;
      end
    end
  endtask

  task automatic wait_sent(int c);
    int waited;
    waited = 0;
    while (send_queue[c].size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("ing%0d queue never drained", c));
        return;
      end
    end
  endtask

  // the neighbours hold nothing and every sync is answered
  function automatic bit neighbours_quiet();
    for (int c = 0; c < 4; c++) begin
      if (send_queue[c].size() > 0 || gen_mode[c] != GEN_OFF) return 0;
      if (router_credit[c] != FIFO_DEPTH) return 0;
      if (stop_buffer[c].size() > 0 || requester_count[c] > 0) return 0;
      if (sb.channel[c].response.size() != sb.channel[c].sync_index.size()) return 0;
    end
    for (int k = 0; k < 16; k++) begin
      if (ack_due[k].size() > 0) return 0;
    end
    return 1;
  endfunction

  task automatic drain(string what, int limit = 30000);
    int waited;
    logic [31:0] status;
    waited = 0;
    for (int c = 0; c < 4; c++) gen_mode[c] = GEN_OFF;
    forever begin
      while (!neighbours_quiet()) begin
        @(negedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: the ICB did not drain in %0d cycles", what, limit));
          for (int c = 0; c < 4; c++) begin
            $display("  channel %0d: queue %0d, credit %0d, stop %0d, requester %0d, syncs %0d, responses %0d", c,
                     send_queue[c].size(), router_credit[c], stop_buffer[c].size(), requester_count[c],
                     sb.channel[c].sync_index.size(), sb.channel[c].response.size());
          end
          $display("  markers %0d, items %0d", sb.markers_seen(), sb.items_seen());
          return;
        end
      end
      apb_read(STATUS, status);
      if (status[3:0] == 4'hF) begin
        wait_cycles(20);
        if (neighbours_quiet()) return;
      end
      wait_cycles(10);
      waited += 40;
    end
  endtask

  // counters against what the bench saw since the last clk reset
  task automatic check_counters(string what, longint dropped_expected = -1, longint replaced_expected = -1);
    logic [31:0] accepted;
    logic [31:0] dropped;
    logic [31:0] replaced;
    logic [31:0] syncs;
    logic [31:0] responses;
    logic [31:0] emitted;
    logic [31:0] stalls;
    logic [31:0] status;
    longint illegal;
    longint invalidations;
    longint inval_emitted;
    apb_read(ACCEPTED, accepted);
    apb_read(DROPPED, dropped);
    apb_read(REPLACED, replaced);
    apb_read(SYNCS, syncs);
    apb_read(RESPONSES, responses);
    apb_read(EMITTED, emitted);
    apb_read(STALL_CYCLES, stalls);
    apb_read(STATUS, status);
    illegal = sb.illegal_sent();
    invalidations = sb.invalidations_sent();
    inval_emitted = sb.items_seen() - sb.markers_seen();
    if (accepted != 32'(sb.ops_sent())) fail($sformatf("%s: ACCEPTED %0d, bench sent %0d", what, accepted, sb.ops_sent()));
    if (syncs != 32'(sb.syncs_sent())) fail($sformatf("%s: SYNCS %0d, bench sent %0d", what, syncs, sb.syncs_sent()));
    if (responses != 32'(sb.responses_seen())) begin
      fail($sformatf("%s: RESPONSES %0d, bench saw %0d", what, responses, sb.responses_seen()));
    end
    if (emitted != 32'(sb.items_seen())) fail($sformatf("%s: EMITTED %0d, bench saw %0d", what, emitted, sb.items_seen()));
    if (longint'(dropped) < illegal) fail($sformatf("%s: DROPPED %0d below the %0d illegal ops", what, dropped, illegal));
    if (inval_emitted + (longint'(dropped) - illegal) > invalidations) begin
      fail($sformatf("%s: %0d invalidations emitted and %0d dropped, of %0d legal ones", what, inval_emitted,
                     longint'(dropped) - illegal, invalidations));
    end
    if (longint'(replaced) > invalidations - (longint'(dropped) - illegal)) begin
      fail($sformatf("%s: REPLACED %0d exceeds the %0d invalidations kept", what, replaced,
                     invalidations - (longint'(dropped) - illegal)));
    end
    if (inval_emitted + (longint'(dropped) - illegal) < invalidations && replaced == 0) begin
      fail($sformatf("%s: %0d invalidations went missing with REPLACED at 0", what,
                     invalidations - inval_emitted - (longint'(dropped) - illegal)));
    end
    if (dropped_expected >= 0 && longint'(dropped) != dropped_expected) begin
      fail($sformatf("%s: DROPPED %0d, the model gives %0d", what, dropped, dropped_expected));
    end
    if (replaced_expected >= 0 && longint'(replaced) != replaced_expected) begin
      fail($sformatf("%s: REPLACED %0d, the model gives %0d", what, replaced, replaced_expected));
    end
    if (longint'(stalls) > cycle - rst_release_cycle) fail($sformatf("%s: STALL_CYCLES %0d exceeds the cycles since reset", what, stalls));
    if (status[3:0] != 4'hF || status[31:4] != 0) fail($sformatf("%s: STATUS %h when idle", what, status));
    $display("counters %s: accepted %0d dropped %0d replaced %0d syncs %0d responses %0d emitted %0d stalls %0d",
             what, accepted, dropped, replaced, syncs, responses, emitted, stalls);
  endtask

  task automatic finish_segment(string what);
    drain(what);
    sb.check_segment(1, what);
    check_counters(what);
  endtask

  // deep stops, prompt clusters and requesters
  task automatic default_neighbours();
    for (int c = 0; c < 4; c++) begin
      offer_percent[c] = 100;
      router_enable[c] = 1;
      stop_depth[c] = 64;
      stop_drain_percent[c] = 100;
      stop_hold[c] = 0;
      stop_credit_hold[c] = 0;
      stop_credit_delay[c] = 0;
      requester_depth[c] = 16;
      requester_drain_percent[c] = 100;
      requester_hold[c] = 0;
      requester_credit_hold[c] = 0;
      requester_credit_delay[c] = 0;
      gen_mode[c] = GEN_OFF;
      gen_sync_one_in[c] = 64;
      gen_cover_percent[c] = 25;
    end
    ack_delay_min = 1;
    ack_delay_max = 20;
    for (int k = 0; k < 16; k++) begin
      ack_extra_delay[k] = 0;
      ack_hold[k] = 0;
      stale_ack[k] = 0;
    end
  endtask

  // resets
  task automatic power_on();
    rst_n = 1'b0;
    presetn = 1'b0;
    neighbour_rst_n = 1'b0;
    wait_cycles(10);
    presetn = 1'b1;
    rst_n = 1'b1;
    neighbour_rst_n = 1'b1;
    rst_release_cycle = cycle;
    neighbour_release_cycle = cycle;
    sb.clear();
    wait_cycles(12);
  endtask

  // skew > 0 releases the neighbours later than the ICB, skew < 0 earlier
  task automatic release_clk_reset(int skew);
    if (skew < 0) begin
      neighbour_rst_n = 1'b1;
      neighbour_release_cycle = cycle;
      wait_cycles(-skew);
    end
    rst_n = 1'b1;
    rst_release_cycle = cycle;
    if (skew > 0) begin
      wait_cycles(skew);
    end
    if (skew >= 0) begin
      neighbour_rst_n = 1'b1;
      neighbour_release_cycle = cycle;
    end
  endtask

  // a lone op into an idle window waits for its age to reach AGE_LIMIT
  task automatic lone_op_latency(int c, output longint latency);
    int earlier;
    int waited;
    earlier = sb.items_seen();
    send_queue[c].push_back(fresh_op(c, 0));
    waited = 0;
    latency = -1;
    while (sb.items_seen() == earlier) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) return;
    end
    latency = sb.item_first[earlier] - sb.channel[c].sent[sb.channel[c].sent.size() - 1];
  endtask

  // egress items that carry the vmid of a channel's own ops
  function automatic int items_of_channel(int c);
    int count;
    count = 0;
    foreach (sb.item[x]) begin
      if (!is_sync(sb.item[x]) && !vmid_all_of(sb.item[x]) && vmid_of(sb.item[x]) == channel_vmid(c)) count++;
    end
    return count;
  endfunction


  task automatic wait_until(longint target);
    while (cycle < target) @(negedge clk);
  endtask

  function automatic longint credits_total();
    longint total;
    total = 0;
    for (int c = 0; c < 4; c++) total += credits_received[c];
    return total;
  endfunction

  // the assertion half of a clk reset: the segment so far ends cut
  task automatic assert_clk_reset(string what);
    @(negedge clk);
    sb.check_segment(0, what);
    sb.clear();
    sb.segment++;
    rst_n = 1'b0;
    neighbour_rst_n = 1'b0;
    for (int c = 0; c < 4; c++) send_queue[c].delete();
  endtask

  task automatic clk_reset(string what, int hold, int skew);
    assert_clk_reset(what);
    wait_cycles(hold);
    release_clk_reset(skew);
  endtask

  // After a clk reset with egress credit held, 62 markers fill every egress queue past its room of 61, and the
  // window then emits nothing until the credit is released. The syncs go on one channel, so that the order of the
  // markers is fixed.
  localparam int QUEUE_ROOM = 61;

  task automatic hold_egress(string what, icb_ref_window model);
    logic [31:0] emitted;
    flit_t flit;
    for (int e = 0; e < 4; e++) stop_credit_hold[e] = 1;
    clk_reset(what, 10, 0);
    if (model != null) model.clear();
    wait_cycles(30);
    for (int i = 0; i <= QUEUE_ROOM; i++) begin
      flit = sync_op(3, 0);
      send_queue[3].push_back(flit);
      if (model != null) model.decide(flit);
    end
    wait_sent(3);
    for (int poll = 0; poll < 20; poll++) begin
      apb_read(EMITTED, emitted);
      if (emitted == QUEUE_ROOM + 1) break;
    end
    if (emitted != QUEUE_ROOM + 1) fail($sformatf("%s: %0d markers emitted to fill the egress queues", what, emitted));
  endtask

  task automatic release_egress();
    for (int e = 0; e < 4; e++) stop_credit_hold[e] = 0;
  endtask

  // every channel offers an op in every cycle, then idle for power
  task automatic run_workload();
    logic [31:0] accepted_start;
    logic [31:0] accepted_end;
    logic [31:0] stalls_start;
    logic [31:0] stalls_end;
    logic [31:0] value;
    longint start_cycle;
    longint credits_start;
    longint credits_end;
    longint grants;
    longint stalls;
    real load_start_ns;
    real load_end_ns;
    real idle_start_ns;
    real idle_end_ns;
    real figure;
    watchdog_cycles = 40000;
    power_on();
    for (int c = 0; c < 4; c++) gen_mode[c] = GEN_WORKLOAD;
    start_cycle = cycle;

    // ACCEPTED and STALL_CYCLES together count every cycle in which a head waits, so their
    // ratio holds over exactly the cycles between the two samples
    wait_until(start_cycle + 256);
    load_start_ns = $realtime;
    credits_start = credits_total();
    apb_read(ACCEPTED, accepted_start);
    apb_read(STALL_CYCLES, stalls_start);
    wait_until(start_cycle + 256 + 4096);
    load_end_ns = $realtime;
    credits_end = credits_total();
    apb_read(ACCEPTED, accepted_end);
    apb_read(STALL_CYCLES, stalls_end);
    grants = longint'(accepted_end - accepted_start);
    stalls = longint'(stalls_end - stalls_start);
    figure = real'(grants) / real'(grants + stalls);
    $display("FIGURE accepted_per_cycle %0.4f", figure);
    $display("workload window: %0d grants, %0d stall cycles, %0d ingress credits returned", grants, stalls,
             credits_end - credits_start);
    begin
      logic [31:0] dropped;
      apb_read(DROPPED, dropped);
      $display("workload: %0d of %0d accepted ops dropped so far", dropped, sb.ops_sent());
    end
    if (grants + stalls < 4096 - 32 || grants + stalls > 4096 + 32) begin
      fail($sformatf("grants and stalls cover %0d cycles of the 4096-cycle window", grants + stalls));
    end
    if (grants > credits_end - credits_start + 16 || grants + 16 < credits_end - credits_start) begin
      fail($sformatf("ACCEPTED moved by %0d while %0d ingress credits came back", grants, credits_end - credits_start));
    end

    finish_segment("workload");

    // idle with clocks running, no traffic, an empty window and no register access
    idle_start_ns = $realtime;
    wait_cycles(2048);
    idle_end_ns = $realtime;
    $display("FIGURE load_start_ns %0.1f", load_start_ns);
    $display("FIGURE load_end_ns %0.1f", load_end_ns);
    $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.1f", idle_end_ns);
    apb_read(ACCEPTED, value);
    if (value != 32'(sb.ops_sent())) fail($sformatf("ACCEPTED moved to %0d during idle", value));
    apb_expect(STATUS, 32'hF, "after idle");
  endtask

  // sync latency behind an empty window and behind 1, 3 and all but one of the window's entries
  task automatic run_latency();
    longint worst;
    longint latency;
    int base;
    int c;
    bit reached;
    int depths [3];
    watchdog_cycles = 20000;
    power_on();
    apb_write(AGE_LIMIT, 32'd255);
    wait_cycles(100);
    worst = 0;
    for (int rep = 0; rep < 3; rep++) begin
      for (c = 0; c < 4; c++) begin
        wait_cycles(40 + rep);
        base = sb.markers_seen();
        send_queue[c].push_back(sync_op(c, 0));
        wait_markers(base + 1, 300, reached);
        if (!reached) begin
          fail($sformatf("sync on ing%0d into an idle window never left", c));
          continue;
        end
        latency = sb.item_last[sb.marker_item[base]] - sb.channel[c].sent[sb.channel[c].sync_index[$]];
        $display("sync on ing%0d behind an empty window: %0d cycles", c, latency);
        if (latency > worst) worst = latency;
      end
    end
    $display("FIGURE sync_latency_cycles %0d", worst);

    depths = '{1, 3, WINDOW_DEPTH - 1};
    foreach (depths[d]) begin
      wait_cycles(80);
      c = d + 1;
      base = sb.markers_seen();
      for (int i = 0; i < depths[d]; i++) send_queue[c].push_back(fresh_op(c, 0));
      send_queue[c].push_back(sync_op(c, 0));
      wait_markers(base + 1, 600, reached);
      if (!reached) begin
        fail($sformatf("sync behind %0d entries never left", depths[d]));
        continue;
      end
      latency = sb.item_last[sb.marker_item[base]] - sb.channel[c].sent[sb.channel[c].sync_index[$]];
      $display("sync behind %0d entries: %0d cycles (limit %0d)", depths[d], latency, 12 + depths[d]);
      if (latency > 12 + depths[d]) fail($sformatf("sync behind %0d entries took %0d cycles", depths[d], latency));
    end
    finish_segment("latency");
  endtask

  // sequences decided in order with no emission before their sync, so the untimed model predicts every item
  function automatic flit_t small_space_op();
    flit_t flit;
    logic [43:0] address;
    logic [2:0] level;
    int pick;
    pick = random_range(0, 99);
    level = (pick < 35) ? 3'd0 : (pick < 55) ? 3'd1 : (pick < 72) ? 3'd2 : (pick < 86) ? 3'd3 : 3'd4;
    address = {8'(random_range(0, 1)), 9'(random_range(0, 1)), 9'(random_range(0, 1)), 9'(random_range(0, 1)),
               9'(random_range(0, 1))};
    for (int b = 0; b < 44; b++) begin
      if (b < kept_from(level) && chance(50)) address[b] = 1'b1;
    end
    flit = make_invalidation(chance(20), chance(60) ? 2'd1 : 2'(random_range(2, 3)), level,
                             chance(15), 16'(random_range(1, 2)), chance(15), 16'(random_range(1, 2)), address);
    if (chance(15)) begin
      flit[15:10] = 6'(random32());
      flit[127:92] = 36'({random32(), random32()});
    end
    if (chance(15)) begin
      flit[31:16] = flit[8] ? 16'(random32()) : flit[31:16];
      flit[47:32] = flit[9] ? 16'(random32()) : flit[47:32];
    end
    return flit;
  endfunction

  task automatic directed_op(int c, flit_t flit, icb_ref_window model, int gap);
    send_queue[c].push_back(flit);
    wait_sent(c);
    model.decide(flit);
    wait_cycles(gap);
  endtask

  task automatic directed_sync(int c, icb_ref_window model);
    bit reached;
    directed_op(c, sync_op(c, 1), model, 1);
    wait_markers(int'(model.syncs), 400, reached);
    if (!reached) fail($sformatf("directed sync %0d never left", model.syncs));
    wait_cycles(10);
  endtask

  task automatic exact_sequences(icb_ref_window model, int count);
    int length;
    int c;
    for (int s = 0; s < count; s++) begin
      length = random_range(2, 14);
      for (int i = 0; i < length && model.occupancy() < WINDOW_DEPTH - 10; i++) begin
        c = chance(70) ? s % 4 : random_range(0, 3);
        directed_op(c, chance(6) ? illegal_op() : small_space_op(), model, random_range(1, 3));
      end
      directed_sync(random_range(0, 3), model);
    end
  endtask

  // every item and both counters against the model, once the segment has drained
  task automatic model_check(icb_ref_window model, string what);
    drain(what);
    if (model.overflow) fail($sformatf("%s: the model window overflowed", what));
    if (sb.items_seen() != model.expected.size()) begin
      fail($sformatf("%s: %0d items emitted, the model expects %0d", what, sb.items_seen(), model.expected.size()));
    end
    foreach (model.expected[x]) begin
      if (x < sb.items_seen() && sb.item[x] != model.expected[x]) begin
        fail($sformatf("%s: item %0d is %h, the model expects %h", what, x, sb.item[x], model.expected[x]));
        break;
      end
    end
    sb.check_segment(1, what);
    check_counters(what, model.dropped, model.replaced);
  endtask

  // one field of a level-0 scope set to a value that the chain has not used in it before
  localparam int SWEEP_FIELDS = 9;

  function automatic flit_t sweep_step(flit_t flit, int field, int fresh);
    case (field)
      0, 1, 2, 3: flit[48 + 9 * field +: 9] = 9'(fresh);
      4: flit[84 +: 8] = 8'(fresh);
      5: flit[4:3] = (flit[4:3] == 2'd3) ? 2'd1 : flit[4:3] + 2'd1;
      6: flit[0] = ~flit[0];
      7: flit[31:16] = 16'h1000 + 16'(fresh);
      default: flit[47:32] = 16'h2000 + 16'(fresh);
    endcase
    return flit;
  endfunction

  // Entries 0 to WINDOW_DEPTH-2 are written in turn with egress held. Each new entry differs from the one below it in
  // one field only, which rotates with the pass, and an exact copy follows each, so every entry's compare is seen
  // equal on every field and unequal on one. All-address ops for each kind and stage then collapse the window, each
  // sent twice, so that the second is dropped by the entry that the first wrote.
  task automatic entry_sweep(int pass, icb_ref_window model);
    flit_t chain;
    flit_t copy;
    flit_t wide;
    bit class_used [2][4];
    int fresh;
    hold_egress($sformatf("before entry sweep %0d", pass), model);
    chain = make_invalidation(0, 2'd1, 3'd0, 0, 16'h0F00, 0, 16'h0E00, 44'h0);
    foreach (class_used[i, j]) class_used[i][j] = 0;
    fresh = 1;
    for (int k = 0; k < WINDOW_DEPTH - 1; k++) begin
      if (k > 0) begin
        chain = sweep_step(chain, (k + pass) % SWEEP_FIELDS, fresh);
        fresh++;
      end
      class_used[chain[0]][chain[4:3]] = 1;
      directed_op(k % 4, chain, model, 2);
      copy = chain;
      copy[15:10] = 6'(random32());
      copy[127:92] = 36'({random32(), random32()});
      directed_op((k + 1) % 4, copy, model, 2);
    end

    // kinds and stages in the window first, so that each frees entries before a new one is taken
    for (int round = 0; round < 3; round++) begin
      for (int icache = 0; icache < 2; icache++) begin
        for (int stage = 1; stage <= 3; stage++) begin
          if ((round == 0 && !class_used[icache][stage]) || (round == 2 && class_used[icache][stage])) continue;
          wide = make_invalidation(icache, 2'(stage), 3'd4, 1, 16'(random32()), 1, 16'(random32()), 44'(random32()));
          directed_op(stage % 4, wide, model, 2);
        end
      end
    end
    directed_op(pass % 4, sync_op(pass % 4, 1), model, 10);
    release_egress();
    model_check(model, $sformatf("entry sweep %0d", pass));
  endtask

  // Pairs of entries replaced by one op, so that every entry is seen as the lowest of a covered set with every higher
  // entry as the other member. The pairs of a round come from a round-robin schedule over the entries that can fill
  // without pressure emission, the replaced entries are refilled in order, and a sync drains the round.
  task automatic pair_round(int round, icb_ref_window model);
    int entries;
    int players;
    int partner [];
    int pair_of [];
    int pairs;
    int replaced;
    int c;
    flit_t flit;
    entries = WINDOW_DEPTH - 3;
    players = entries + entries % 2;
    partner = new[players];
    pair_of = new[players];
    partner[players - 1] = round;
    partner[round] = players - 1;
    for (int k = 1; k < players / 2; k++) begin
      partner[(round + k) % (players - 1)] = (round - k + players - 1) % (players - 1);
      partner[(round - k + players - 1) % (players - 1)] = (round + k) % (players - 1);
    end
    pairs = 0;
    for (int i = 0; i < players; i++) begin
      if (partner[i] > i) begin
        pair_of[i] = pairs;
        pair_of[partner[i]] = pairs;
        pairs++;
      end
    end

    // one channel keeps the order, and the round stays well under AGE_LIMIT
    c = round % 4;
    for (int i = 0; i < entries; i++) begin
      flit = make_invalidation(0, 2'd1, 3'd0, 0, 16'h0A00, 0,
                               partner[i] < entries ? 16'h4000 + 16'(pair_of[i]) : 16'h4FFF, 44'(i + 1));
      send_queue[c].push_back(flit);
      model.decide(flit);
    end
    replaced = 0;
    for (int i = 0; i < entries; i++) begin
      if (partner[i] < i) continue;
      if (partner[i] >= entries) continue;
      flit = make_invalidation(0, 2'd1, 3'd1, 0, 16'h0A00, 0, 16'h4000 + 16'(pair_of[i]), 44'(random32() % 512));
      for (int copy = 0; copy < 2; copy++) begin
        send_queue[c].push_back(flit);
        model.decide(flit);
      end
      replaced++;
    end
    for (int k = 0; k < replaced; k++) begin
      flit = make_invalidation(0, 2'd1, 3'd0, 0, 16'h0A00, 0, 16'h5000 + 16'(k), 44'(k + 1));
      send_queue[c].push_back(flit);
      model.decide(flit);
    end
    flit = sync_op(c, 1);
    send_queue[c].push_back(flit);
    model.decide(flit);
    wait_sent(c);
  endtask

  // cover rule, replacement, coalescing disabled, then the pick-and-replace race
  task automatic run_coalesce();
    icb_ref_window model;
    bit reached;
    int base;
    flit_t flit;
    watchdog_cycles = 60000;
    power_on();
    model = new(WINDOW_DEPTH);
    apb_write(AGE_LIMIT, 32'd255);
    wait_cycles(100);

    // one group differing at each level, all scope bits, both directions of cover
    for (int level = 0; level <= 4; level++) begin
      for (int g = 0; g < 5; g++) begin
        flit_t wide;
        flit_t narrow;
        wide = make_invalidation(0, 2'd1, 3'(level), 0, 16'd7, 0, 16'd9, 44'h0);
        narrow = make_invalidation(0, 2'd1, 3'd0, 0, 16'd7, 0, 16'd9, 44'h0);
        narrow[48 + (g == 4 ? 36 : 9 * g)] = 1'b1;
        directed_op(0, wide, model, 2);
        directed_op(0, narrow, model, 2);
        directed_op(0, narrow, model, 2);
        directed_sync(0, model);
      end
    end
    flit = make_invalidation(0, 2'd1, 3'd1, 0, 16'd3, 0, 16'd4, 44'h0000_0012_345);
    directed_op(1, flit, model, 2);
    directed_op(1, make_invalidation(1, 2'd1, 3'd0, 0, 16'd3, 0, 16'd4, 44'h0000_0012_345), model, 2);
    directed_op(1, make_invalidation(0, 2'd2, 3'd0, 0, 16'd3, 0, 16'd4, 44'h0000_0012_345), model, 2);
    directed_op(1, make_invalidation(0, 2'd3, 3'd0, 0, 16'd3, 0, 16'd4, 44'h0000_0012_345), model, 2);
    directed_op(1, make_invalidation(0, 2'd1, 3'd0, 0, 16'd5, 0, 16'd4, 44'h0000_0012_345), model, 2);
    directed_op(1, make_invalidation(0, 2'd1, 3'd0, 0, 16'd3, 0, 16'd6, 44'h0000_0012_345), model, 2);
    directed_op(1, make_invalidation(0, 2'd1, 3'd0, 1, 16'd0, 0, 16'd4, 44'h0000_0012_345), model, 2);
    directed_op(1, make_invalidation(0, 2'd1, 3'd0, 0, 16'd3, 1, 16'd0, 44'h0000_0012_345), model, 2);
    directed_op(1, make_invalidation(0, 2'd1, 3'd0, 0, 16'd3, 0, 16'd4, 44'h0000_0012_345), model, 2);
    directed_op(2, make_invalidation(0, 2'd1, 3'd4, 0, 16'd3, 0, 16'd4, 44'hFFF_FFFF_FFFF), model, 2);
    directed_op(3, make_invalidation(0, 2'd1, 3'd2, 0, 16'd3, 0, 16'd4, 44'h0000_0000_000), model, 2);
    directed_sync(1, model);

    // random sequences over a small space, where covers are frequent
    exact_sequences(model, 40);

    // coalescing disabled: waiting entries stay, nothing new merges
    apb_write(CONTROL, 32'hF0);
    wait_cycles(200);
    model.coalesce = 0;
    exact_sequences(model, 8);
    apb_write(CONTROL, 32'hF1);
    wait_cycles(200);
    model.coalesce = 1;
    exact_sequences(model, 8);

    // nested entries left by a disabled window, then a dropped operation between them widens the inner one
    apb_write(CONTROL, 32'hF0);
    wait_cycles(60);
    model.coalesce = 0;
    directed_op(0, make_invalidation(0, 2'd1, 3'd0, 0, 16'd11, 0, 16'd12, 44'h0000_0040_201), model, 2);
    directed_op(0, make_invalidation(0, 2'd1, 3'd2, 0, 16'd11, 0, 16'd12, 44'h0000_0040_000), model, 2);
    apb_write(CONTROL, 32'hF1);
    wait_cycles(60);
    model.coalesce = 1;
    directed_op(0, make_invalidation(0, 2'd1, 3'd1, 0, 16'd11, 0, 16'd12, 44'h0000_0040_200), model, 2);
    directed_sync(0, model);

    model_check(model, "exact sequences");

    // a wide op clears entries around the one picked to leave, and a new op takes a freed entry
    apb_write(AGE_LIMIT, 32'd12);
    wait_cycles(100);
    for (int offset = 0; offset < 16; offset++) begin
      for (int i = 0; i < 8; i++) begin
        send_queue[0].push_back(make_invalidation(0, 2'd1, 3'd0, 0, 16'd11, 0, 16'd12,
                                                  {2'd0, 15'(offset), 27'(i)}));
      end
      wait_sent(0);
      wait_cycles(offset);
      send_queue[0].push_back(make_invalidation(0, 2'd1, 3'd4, 0, 16'd11, 0, 16'd12, 44'h0));
      send_queue[0].push_back(make_invalidation(0, 2'd1, 3'd0, 0, 16'd11, 0, 16'd13, {2'd1, 15'(offset), 27'd1}));
      send_queue[0].push_back(make_invalidation(0, 2'd1, 3'd0, 0, 16'd11, 0, 16'd13, {2'd1, 15'(offset), 27'd2}));
      wait_cycles(60);
      base = sb.markers_seen();
      send_queue[0].push_back(sync_op(0, 0));
      wait_markers(base + 1, 400, reached);
    end
    finish_segment("replace race");

    // every entry of the window, field by field
    for (int pass = 0; pass < SWEEP_FIELDS; pass++) entry_sweep(pass, model);

    // every pair of entries as the lowest and another member of a covered set
    apb_write(AGE_LIMIT, 32'd255);
    wait_cycles(60);
    for (int round = 0; round < WINDOW_DEPTH - 3 + (WINDOW_DEPTH - 3) % 2 - 1; round++) begin
      pair_round(round, model);
      wait_markers(int'(model.syncs), 600, reached);
      if (!reached) fail($sformatf("the sync of pair round %0d never left", round));
    end
    model_check(model, "entry pairs");
  endtask

  // one grant every cycle at a full window with a high AGE_LIMIT
  task automatic throughput_phase(string what);
    logic [31:0] accepted_start;
    logic [31:0] accepted_end;
    logic [31:0] stalls_start;
    logic [31:0] stalls_end;
    wait_cycles(600);
    apb_read(ACCEPTED, accepted_start);
    apb_read(STALL_CYCLES, stalls_start);
    wait_cycles(2048);
    apb_read(ACCEPTED, accepted_end);
    apb_read(STALL_CYCLES, stalls_end);
    $display("%s: %0d grants, %0d stall cycles, %0.4f accepted per cycle", what, accepted_end - accepted_start,
             stalls_end - stalls_start,
             real'(accepted_end - accepted_start) / real'((accepted_end - accepted_start) + (stalls_end - stalls_start)));
    if (stalls_end != stalls_start) fail($sformatf("%s: %0d stall cycles at a full window", what, stalls_end - stalls_start));
  endtask

  task automatic run_throughput();
    watchdog_cycles = 30000;
    power_on();
    apb_write(AGE_LIMIT, 32'd255);
    wait_cycles(100);
    for (int c = 0; c < 4; c++) gen_mode[c] = GEN_DISTINCT;
    throughput_phase("distinct pages");
    gen_copy_base[0] = make_invalidation(0, 2'd1, 3'd4, 0, channel_vmid(0), 0, 16'd3, 44'h0);
    gen_mode[0] = GEN_COPIES;
    throughput_phase("one covered op in four");
    finish_segment("throughput");

    // With egress held the window fills, and the free-entry term admits exactly WINDOW_DEPTH invalidations. This also
    // shows that the bench's WINDOW_DEPTH is the design's.
    begin
      logic [31:0] accepted_full;
      logic [31:0] stalls_full;
      logic [31:0] stalls_later;
      logic [31:0] status;
      hold_egress("before window full", null);
      for (int i = 0; i < WINDOW_DEPTH + 4; i++) send_queue[i % 4].push_back(fresh_op(i % 4, 0));
      wait_cycles(200);
      apb_read(ACCEPTED, accepted_full);
      apb_read(STALL_CYCLES, stalls_full);
      apb_read(STATUS, status);
      wait_cycles(100);
      apb_read(STALL_CYCLES, stalls_later);
      $display("window full: %0d invalidations accepted behind %0d markers", accepted_full - (QUEUE_ROOM + 1), QUEUE_ROOM + 1);
      if (accepted_full != QUEUE_ROOM + 1 + WINDOW_DEPTH) begin
        fail($sformatf("%0d invalidations accepted into a window of %0d entries with egress held",
                       accepted_full - (QUEUE_ROOM + 1), WINDOW_DEPTH));
      end
      if (status[0] || status[1]) fail($sformatf("STATUS %h with a full window and ops waiting", status));
      if (stalls_later == stalls_full) fail("STALL_CYCLES did not count while the full window held the heads");
      release_egress();
      finish_segment("window full");
    end
  endtask

  // A tracker holding all 64 response credits sends a response in the cycle in which a credit comes back, so the
  // count must stay at 64. The requester lends a spare slot for that credit and times it from a first response whose
  // last acknowledgment was held back, then takes the slot back, and the count is read out as the responses that
  // follow with no credit returned.
  task automatic credit_at_maximum(int c);
    int k;
    int base;
    int answered;
    int waited;
    longint latency;
    longint release_cycle;
    bit reached;
    k = 4 * c;
    latency = -1;
    for (int trial = 0; trial < 2; trial++) begin
      // every credit back at the tracker
      waited = 0;
      while ((requester_owed[c] != 0 || requester_return_due[c].size() != 0 || requester_count[c] != 0) && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= 400) fail($sformatf("rsp%0d credit still owed or in flight after %0d cycles", c, waited));
      requester_hold[c] = 1;

      // one sync waiting for its last acknowledgment
      ack_hold[k] = 1;
      base = sb.markers_seen();
      answered = sb.channel[c].response.size();
      send_queue[c].push_back(sync_op(c, 0));
      wait_markers(base + 1, 400, reached);
      if (!reached) fail($sformatf("the sync on ing%0d with cluster %0d held never left", c, k));
      waited = 0;
      while (waited < 400) begin
        bit others_due;
        others_due = 0;
        for (int j = 0; j < 16; j++) begin
          if (j != k && ack_due[j].size() > 0) others_due = 1;
        end
        if (!others_due) break;
        @(negedge clk);
        waited++;
      end
      if (waited >= 400) fail($sformatf("acknowledgments other than cluster %0d's still due after %0d cycles", k, waited));
      wait_cycles(30);
      if (sb.channel[c].response.size() != answered) fail($sformatf("rsp%0d answered before cluster %0d acknowledged", c, k));

      // the spare credit is driven so that the tracker samples it in the cycle of the send
      ack_hold[k] = 0;
      release_cycle = cycle;
      if (trial == 1) begin
        wait_cycles(int'(latency) - 1);
        requester_owed[c]++;
      end
      waited = 0;
      while (sb.channel[c].response.size() == answered && waited < 200) begin
        @(negedge clk);
        waited++;
      end

      // response time against the last acknowledgment
      if (sb.channel[c].response.size() != answered + 1) begin
        fail($sformatf("rsp%0d gave no response after cluster %0d acknowledged", c, k));
        return;
      end
      if (sb.cluster[k].pulse[$] != release_cycle + 1) begin
        fail($sformatf("cluster %0d acknowledged in cycle %0d, not %0d", k, sb.cluster[k].pulse[$], release_cycle + 1));
      end
      if (trial == 0) begin
        latency = sb.channel[c].response_time[$] - sb.cluster[k].pulse[$];
        $display("rsp%0d answered %0d cycles after the last acknowledgment", c, latency);
        if (latency < 2) fail($sformatf("rsp%0d answered %0d cycles after the last acknowledgment", c, latency));
        requester_hold[c] = 0;
      end else if (sb.channel[c].response_time[$] - sb.cluster[k].pulse[$] != latency) begin
        fail($sformatf("rsp%0d answered %0d cycles after the last acknowledgment, not %0d, so the spare credit missed the send",
                       c, sb.channel[c].response_time[$] - sb.cluster[k].pulse[$], latency));
      end
    end

    // the spare slot is taken back with the response in it, so that response returns no credit
    requester_count[c]--;

    // count read out with no credit returned
    base = sb.markers_seen();
    answered = sb.channel[c].response.size();
    for (int i = 0; i < 65; i++) send_queue[c].push_back(sync_op(c, 0));
    wait_markers(base + 65, 3000, reached);
    if (!reached) fail($sformatf("only %0d of 65 syncs left on ing%0d with rsp%0d held", sb.markers_seen() - base, c, c));
    wait_cycles(200);
    $display("rsp%0d gave %0d responses on the 64 credits left after a send and a credit in one cycle", c,
             sb.channel[c].response.size() - answered);
    if (sb.channel[c].response.size() - answered != 64) begin
      fail($sformatf("rsp%0d gave %0d responses on 64 credits after a send and a credit in one cycle", c,
                     sb.channel[c].response.size() - answered));
    end
    requester_hold[c] = 0;
  endtask

  // pending-sync queue and tracker limits, with the op register in flight
  task automatic run_sync_limits();
    bit reached;
    flit_t recent [$];
    watchdog_cycles = 40000;
    requester_credit_hold[2] = 1;
    power_on();
    for (int i = 0; i < 63; i++) send_queue[2].push_back(sync_op(2, 0));
    wait_markers(63, 6000, reached);
    if (!reached) fail($sformatf("only %0d of 63 syncs left with rsp2 held", sb.markers_seen()));
    send_queue[2].push_back(sync_op(2, 0));
    send_queue[2].push_back(sync_op(2, 0));
    wait_cycles(400);
    if (sb.markers_seen() != 64) fail($sformatf("%0d markers with rsp2 held, the tracker holds 64 tokens", sb.markers_seen()));
    requester_credit_hold[2] = 0;
    wait_markers(65, 3000, reached);
    if (!reached) begin
      fail("the 65th sync never left after rsp2 credit returned");
    end else if (sb.channel[2].response.size() == 0 || sb.item_first[sb.marker_item[64]] <= sb.channel[2].response_time[0]) begin
      fail("the 65th sync left before a token was freed");
    end
    finish_segment("tracker full");

    // A burst of four syncs meets a tracker that holds 62 tokens. The first two are granted in consecutive cycles and
    // the registered tracker term must then hold the others, counting the sync still in the op register.
    for (int c = 0; c < 4; c++) requester_credit_hold[c] = 1;
    clk_reset("before tracker bursts", 10, 0);
    wait_cycles(30);
    for (int c = 0; c < 4; c++) begin
      int base;
      base = sb.markers_seen();
      for (int i = 0; i < 62; i++) send_queue[c].push_back(sync_op(c, 0));
      wait_markers(base + 62, 3000, reached);
      if (!reached) fail($sformatf("only %0d of 62 syncs left on ing%0d with rsp%0d held", sb.markers_seen() - base, c, c));
      wait_cycles(20);
      for (int i = 0; i < 4; i++) send_queue[c].push_back(sync_op(c, 0));
      wait_cycles(300);
      if (sb.markers_seen() != base + 64) begin
        fail($sformatf("%0d markers from ing%0d with rsp%0d held, its tracker holds 64 tokens", sb.markers_seen() - base, c, c));
      end
      requester_credit_hold[c] = 0;
      wait_markers(base + 66, 3000, reached);
      if (!reached) fail($sformatf("the syncs held on ing%0d never left after rsp%0d credit returned", c, c));
    end
    finish_segment("tracker bursts");

    // all 64 response credits returned before any response, which the 7-bit count must hold
    requester_depth[1] = 64;
    requester_hold[1] = 1;
    clk_reset("before 64 response credits", 10, 0);
    wait_cycles(100);
    for (int i = 0; i < 66; i++) send_queue[1].push_back(sync_op(1, 0));
    wait_markers(66, 3000, reached);
    if (!reached) fail($sformatf("only %0d of 66 syncs left on ing1", sb.markers_seen()));
    wait_cycles(200);
    $display("rsp1 gave %0d responses on 64 credits", sb.channel[1].response.size());
    if (sb.channel[1].response.size() != 64) fail($sformatf("rsp1 gave %0d responses on 64 credits", sb.channel[1].response.size()));
    requester_hold[1] = 0;
    finish_segment("64 response credits");
    requester_depth[1] = 16;

    // a send and a credit in the same cycle at the full count, on each channel in turn
    for (int c = 0; c < 4; c++) requester_depth[c] = 64;
    clk_reset("before credit at 64", 10, 0);
    wait_cycles(100);
    for (int c = 0; c < 4; c++) credit_at_maximum(c);
    finish_segment("credit at 64");
    for (int c = 0; c < 4; c++) requester_depth[c] = 16;

    // four heads hold syncs while the window cannot drain
    for (int e = 0; e < 4; e++) stop_credit_hold[e] = 1;
    clk_reset("before pending syncs", 10, 0);
    wait_cycles(10);
    apb_write(AGE_LIMIT, 32'd2);
    wait_cycles(100);
    for (int i = 0; i < 70; i++) begin
      flit_t flit;
      flit = fresh_op(0, 0);
      send_queue[0].push_back(flit);
      recent.push_back(flit);
    end
    wait_sent(0);
    wait_cycles(100);
    for (int c = 0; c < 4; c++) begin
      if (c > 0) send_queue[c].push_back(fresh_op(c, 0));
      for (int s = 0; s < 3; s++) send_queue[c].push_back(sync_op(c, 0));
      if (c > 0) send_queue[c].push_back(fresh_op(c, 0));
    end
    for (int i = 50; i < 70; i++) send_queue[0].push_back(recent[i]);
    wait_cycles(400);
    for (int e = 0; e < 4; e++) stop_credit_hold[e] = 0;
    finish_segment("pending syncs");
  endtask

  // syncs on the three channels other than held, at most three in flight, until target markers have left or none
  // has left for 300 cycles
  int stream_pushed;

  task automatic sync_stream(int held, int target);
    int last;
    int quiet;
    int d;
    d = held;
    quiet = 0;
    while (sb.markers_seen() < target && quiet < 300) begin
      while (stream_pushed < target && stream_pushed - sb.markers_seen() < 3) begin
        d = (d + 1) % 4;
        if (d == held) d = (d + 1) % 4;
        if (stream_pushed % 8 == 0) send_queue[d].push_back(fresh_op(d, 0));
        send_queue[d].push_back(sync_op(d, 0));
        stream_pushed++;
      end
      last = sb.markers_seen();
      @(negedge clk);
      quiet = (sb.markers_seen() == last) ? quiet + 1 : 0;
    end
  endtask

  // The tracker of held keeps one token of the given ordinal while the other channels go on, and syncs must stop
  // exactly 511 markers past it. rsp<held> first spends its credit while its requester holds the responses.
  task automatic bound_phase(int held, int ordinal);
    int answered;
    int target;
    int waited;
    bit reached;
    waited = 0;
    while ((sb.channel[held].response.size() != sb.channel[held].sync_index.size() || requester_count[held] != 0
            || requester_return_due[held].size() != 0 || requester_owed[held] != 0) && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(4);
    requester_hold[held] = 1;
    answered = sb.channel[held].response.size();
    for (int i = 0; i < requester_depth[held]; i++) begin
      send_queue[held].push_back(sync_op(held, 0));
      stream_pushed++;
    end
    waited = 0;
    while (sb.channel[held].response.size() < answered + requester_depth[held] && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    if (sb.channel[held].response.size() != answered + requester_depth[held]) begin
      fail($sformatf("rsp%0d did not spend its %0d credits", held, requester_depth[held]));
    end

    target = sb.markers_seen() + ((ordinal - sb.markers_seen() % 1024) % 1024 + 1024) % 1024;
    sync_stream(held, target);
    if (sb.markers_seen() != target) fail($sformatf("syncs stopped at marker %0d before ordinal %0d", sb.markers_seen(), ordinal));
    send_queue[held].push_back(sync_op(held, 0));
    stream_pushed++;
    wait_markers(target + 1, 300, reached);
    if (!reached) fail($sformatf("the sync of ordinal %0d on ing%0d never left", ordinal, held));
    sync_stream(held, target + 600);
    $display("tracker %0d: syncs stopped %0d markers past its waiting token of ordinal %0d", held,
             sb.markers_seen() - target, ordinal);
    if (sb.markers_seen() != target + 511) begin
      fail($sformatf("tracker %0d: syncs stopped %0d markers past its waiting token of ordinal %0d, the bound allows 511",
                     held, sb.markers_seen() - target, ordinal));
    end

    requester_hold[held] = 0;
    wait_markers(stream_pushed, 2000, reached);
    if (!reached) fail($sformatf("the waiting syncs did not leave after the token on rsp%0d was answered", held));
  endtask

  // one rsp channel held while hundreds of syncs complete elsewhere, then past the ordinal wrap
  task automatic run_epoch_wrap();
    bit reached;
    int stalled_at;
    int c;
    watchdog_cycles = 200000;
    requester_credit_hold[0] = 1;
    ack_delay_min = 1;
    ack_delay_max = 4;
    power_on();
    send_queue[0].push_back(fresh_op(0, 0));
    send_queue[0].push_back(sync_op(0, 0));
    wait_markers(1, 300, reached);
    stalled_at = -1;
    for (int i = 0; i < 700 && stalled_at < 0; i++) begin
      c = 1 + i % 3;
      if (i % 8 == 0) send_queue[c].push_back(fresh_op(c, 0));
      send_queue[c].push_back(sync_op(c, 0));
      wait_markers(sb.markers_seen() + 1, 100, reached);
      if (!reached) stalled_at = sb.markers_seen();
    end
    $display("syncs stopped at %0d markers with the token of marker 0 unanswered", stalled_at);
    if (stalled_at != 511) fail($sformatf("syncs stopped at %0d markers, the epoch bound allows 511", stalled_at));
    if (sb.channel[0].response.size() != 0) fail("rsp0 answered without credit");
    requester_credit_hold[0] = 0;
    wait_cycles(200);
    if (sb.channel[0].response.size() != 1) fail("the held token on rsp0 was not answered after its credit returned");
    wait_markers(stalled_at + 1, 300, reached);
    if (!reached) fail("the waiting sync did not leave after the oldest token was answered");

    // each tracker's oldest ordinal at all zeros and all ones
    stream_pushed = sb.markers_seen();
    bound_phase(1, 1023);
    bound_phase(2, 0);
    bound_phase(3, 1023);
    bound_phase(0, 1023);
    bound_phase(1, 0);
    bound_phase(2, 1023);
    bound_phase(3, 0);

    for (int i = 0; i < 620; i++) begin
      c = i % 4;
      send_queue[c].push_back(sync_op(c, 0));
      wait_markers(sb.markers_seen() + 1, 100, reached);
      if (!reached) begin
        fail($sformatf("sync %0d after the wrap never left", sb.markers_seen()));
        break;
      end
    end
    finish_segment("epoch wrap");
  endtask

  // every link slowed or stopped, then credits that return after the queues empty
  task automatic run_backpressure();
    watchdog_cycles = 60000;
    stop_depth = '{1, 3, 17, 64};
    stop_drain_percent = '{100, 60, 35, 80};
    requester_depth = '{1, 2, 4, 8};
    requester_drain_percent = '{50, 100, 30, 70};
    ack_delay_min = 1;
    ack_delay_max = 80;
    power_on();
    apb_write(AGE_LIMIT, 32'd8);
    idle_noise = 1;
    for (int c = 0; c < 4; c++) begin
      gen_mode[c] = GEN_RICH;
      offer_percent[c] = 60;
      gen_sync_one_in[c] = 16;
    end
    for (int step = 0; step < 30; step++) begin
      wait_cycles(100);
      for (int e = 0; e < 4; e++) begin
        stop_hold[e] = chance(20);
        stop_credit_hold[e] = chance(10);
        requester_hold[e] = chance(20);
      end
      for (int k = 0; k < 16; k++) ack_hold[k] = chance(6);
      if (step % 10 == 5) apb_write(AGE_LIMIT, 32'(random_range(0, 40)));
    end
    for (int e = 0; e < 4; e++) begin
      stop_hold[e] = 0;
      stop_credit_hold[e] = 0;
      requester_hold[e] = 0;
    end
    for (int k = 0; k < 16; k++) ack_hold[k] = 0;
    idle_noise = 0;
    finish_segment("back-pressure");

    // bursts and isolated syncs whose credit comes back long after the queues emptied
    default_neighbours();
    for (int c = 0; c < 4; c++) begin
      stop_credit_delay[c] = 120;
      requester_depth[c] = 2;
      requester_credit_delay[c] = 150;
    end
    clk_reset("before late credit", 10, 0);
    wait_cycles(20);
    for (int burst = 0; burst < 8; burst++) begin
      int c;
      c = burst % 4;
      for (int i = 0; i < 12; i++) send_queue[c].push_back(fresh_op(c, 0));
      send_queue[c].push_back(sync_op(c, 0));
      wait_cycles(260);
    end
    finish_segment("late credit");
  endtask

  // rst_n alone in mid traffic with a counter read in flight, then idle resets at each release skew
  task automatic run_reset_clk();
    logic [31:0] value;
    logic [31:0] earlier;
    bit error;
    int waits;
    longint sent_before;
    longint latency;
    int items;
    longint credits;
    int skews [4];
    watchdog_cycles = 60000;
    power_on();
    apb_write(CONTROL, 32'h71);
    apb_write(AGE_LIMIT, 32'h20);
    wait_cycles(200);
    for (int c = 0; c < 3; c++) begin
      gen_mode[c] = GEN_WORKLOAD;
      gen_sync_one_in[c] = (c == 0) ? 16 : 0;
    end
    wait_cycles(600);

    apb_read(ACCEPTED, earlier);
    reset_noise = 1;
    sent_before = 0;
    fork
      apb_access(0, ACCEPTED, 0, value, error, waits);
      begin
        wait_cycles(6);
        for (int c = 0; c < 4; c++) gen_mode[c] = GEN_OFF;
        sent_before = sb.ops_sent();
        assert_clk_reset("rst_n in mid traffic");
      end
    join
    if (error ? (value != 0) : (value < earlier || longint'(value) > sent_before)) begin
      fail($sformatf("counter read across rst_n: pslverr %b data %0d, bounds %0d..%0d", error, value, earlier, sent_before));
    end
    $display("counter read across rst_n: pslverr %b data %0d", error, value);

    // clk-side registers answer with an error in reset, pclk-side ones keep their values
    apb_access(0, ACCEPTED, 0, value, error, waits);
    if (!error || value != 0) fail($sformatf("ACCEPTED read in rst_n: pslverr %b data %h", error, value));
    apb_access(0, STATUS, 0, value, error, waits);
    if (!error || value != 0) fail($sformatf("STATUS read in rst_n: pslverr %b data %h", error, value));
    apb_expect(CONTROL, 32'h71, "in rst_n");
    apb_expect(AGE_LIMIT, 32'h20, "in rst_n");
    send_queue[0].push_back(fresh_op(0, 0));
    for (int i = 0; i < 4; i++) send_queue[3].push_back(fresh_op(3, 0));
    wait_cycles(20);
    @(negedge pclk);
    @(negedge clk);
    release_clk_reset(0);
    reset_noise = 0;

    // the pclk side still sees the reset in the first pclk cycle after the release
    apb_access(0, ACCEPTED, 0, value, error, waits);
    if (!error || value != 0) fail($sformatf("ACCEPTED right after rst_n: pslverr %b data %h", error, value));
    apb_expect(CONTROL, 32'h71, "after rst_n");
    // ing3 is disabled, so only the other channels' operations are accepted
    apb_probe(ACCEPTED, 32'(sb.ops_sent() - sb.channel[3].flit.size()), 1);

    // first flit in the cycle after the first credit, which comes in the fifth cycle after the synchronized reset
    wait_sent(0);
    $display("first ing0 credit %0d cycles after rst_n rose", first_credit_cycle[0] - rst_release_cycle);
    for (int c = 0; c < 4; c++) begin
      if (first_credit_cycle[c] != rst_release_cycle + 6) fail($sformatf("ing%0d credit %0d cycles after rst_n rose", c,
                                                                          first_credit_cycle[c] - rst_release_cycle));
    end
    if (sb.channel[0].sent[0] != first_credit_cycle[0] + 1) fail("the first flit did not go in the cycle after the first credit");

    // the clk copy holds the APB values before the first grant
    while (sb.items_seen() == 0 && cycle < rst_release_cycle + 200) wait_cycles(1);
    latency = sb.items_seen() > 0 ? sb.item_first[0] - sb.channel[0].sent[0] : -1;
    $display("first op after rst_n with AGE_LIMIT 32: %0d cycles", latency);
    if (latency < 32 || latency > 32 + 24) fail($sformatf("first op after rst_n took %0d cycles with AGE_LIMIT 32", latency));
    wait_cycles(600);
    foreach (sb.item[x]) begin
      if (!is_sync(sb.item[x]) && vmid_of(sb.item[x]) == channel_vmid(3)) begin
        fail($sformatf("disabled ing3 was granted after rst_n: its op left at cycle %0d, %0d cycles after rst_n rose",
                       sb.item_first[x], sb.item_first[x] - rst_release_cycle));
        break;
      end
    end
    // a disabled channel keeps its operations in the FIFO and the three registers behind it (prefetch buffer and
    // head register), so it returns the 128 credits after reset and one more for each of three operations it read
    if (credits_received[3] != 128 + 3) fail($sformatf("disabled ing3 returned %0d credits, expected 131", credits_received[3]));
    apb_write(CONTROL, 32'hF1);
    finish_segment("after rst_n");

    // idle resets with full egress credit and each release skew
    skews = '{-2, -1, 1, 2};
    foreach (skews[s]) begin
      for (int e = 0; e < 4; e++) stop_hold[e] = 1;
      requester_hold[1] = 1;
      if (skews[s] == 1) ack_extra_delay[5] = 200;
      reset_noise = 1;
      clk_reset($sformatf("skew %0d", skews[s]), 20, skews[s]);
      reset_noise = 0;
      if (skews[s] == 1) begin
        wait_cycles(10);
        for (int k = 0; k < 16; k++) stale_ack[k] = 1;
      end
      wait_cycles(20);
      for (int i = 0; i < 80; i++) send_queue[0].push_back(fresh_op(0, 0));
      wait_cycles(500);
      for (int e = 0; e < 4; e++) begin
        if (sb.egress_count[e] != 64) fail($sformatf("skew %0d: egress %0d carried %0d items on 64 credits", skews[s], e,
                                                     sb.egress_count[e]));
      end
      for (int e = 0; e < 4; e++) stop_hold[e] = 0;
      wait_cycles(100);
      for (int i = 0; i < 20; i++) send_queue[1].push_back(sync_op(1, 0));
      wait_cycles(skews[s] == 1 ? 5000 : 800);
      if (sb.channel[1].response.size() != 16) fail($sformatf("skew %0d: rsp1 gave %0d responses on 16 credits", skews[s],
                                                              sb.channel[1].response.size()));
      requester_hold[1] = 0;
      finish_segment($sformatf("skew %0d", skews[s]));
      ack_extra_delay[5] = 0;
    end
  endtask

  // presetn alone in mid traffic
  task automatic run_reset_apb();
    logic [31:0] value;
    logic [31:0] earlier;
    bit error;
    int waits;
    longint latency;
    int waited;
    watchdog_cycles = 40000;
    power_on();
    apb_write(CONTROL, 32'h51);
    apb_write(AGE_LIMIT, 32'h10);
    wait_cycles(200);
    apb_expect(CONTROL, 32'h51, "programmed");
    lone_op_latency(0, latency);
    $display("lone op with AGE_LIMIT 16: %0d cycles", latency);
    if (latency < 16 || latency > 16 + 24) fail($sformatf("lone op took %0d cycles with AGE_LIMIT 16", latency));
    gen_mode[0] = GEN_WORKLOAD;
    gen_mode[2] = GEN_WORKLOAD;
    gen_sync_one_in[0] = 32;
    gen_sync_one_in[2] = 32;
    for (int i = 0; i < 6; i++) begin
      send_queue[1].push_back(fresh_op(1, 0));
      send_queue[3].push_back(fresh_op(3, 0));
    end
    wait_cycles(600);
    if (items_of_channel(1) != 0 || items_of_channel(3) != 0) fail("disabled channels were granted");
    apb_read(ACCEPTED, earlier);

    // no transfer completes while presetn or its synchronized copy is active
    @(negedge pclk);
    presetn = 1'b0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= CONTROL;
    @(posedge pclk);
    apb_penable <= 1'b1;
    repeat (6) begin
      @(negedge pclk);
      if (apb_pready) fail("apb_pready high during presetn");
    end
    @(posedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    @(negedge pclk);
    presetn = 1'b1;

    // first pclk cycle after the release
    apb_access(0, CONTROL, 0, value, error, waits);
    if (error || value != 32'hF1) fail($sformatf("CONTROL right after presetn: pslverr %b data %h", error, value));
    $display("CONTROL read in the first pclk cycle after presetn: %0d wait states", waits);
    apb_expect(AGE_LIMIT, 32'h40, "after presetn");
    apb_read(ACCEPTED, value);
    if (value < earlier) fail($sformatf("ACCEPTED fell from %0d to %0d across presetn", earlier, value));

    // the clk copy follows the reset values, so ing1 and ing3 run again
    waited = 0;
    while ((items_of_channel(1) < 6 || items_of_channel(3) < 6) && waited < 200) begin
      wait_cycles(10);
      waited += 10;
    end
    if (items_of_channel(1) < 6 || items_of_channel(3) < 6) fail("ing1 and ing3 stayed disabled after presetn");
    drain("presetn");

    // second presetn: an access in the first cycle after the synchronized reset ends
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    @(posedge pclk);
    apb_access(0, CONTROL, 0, value, error, waits);
    if (error || value != 32'hF1 || waits != 0) begin
      fail($sformatf("CONTROL after the synchronized presetn: pslverr %b data %h, %0d wait states", error, value, waits));
    end
    apb_probe(STATUS, 32'hF, 1);
    lone_op_latency(2, latency);
    $display("lone op with AGE_LIMIT 64: %0d cycles", latency);
    if (latency < 64 || latency > 64 + 24) fail($sformatf("lone op took %0d cycles after presetn", latency));
    finish_segment("presetn");
  endtask

  // register map, wait states, errors in clk reset, AGE_LIMIT and enables in mid traffic
  task automatic apb_probe(logic [11:0] address, logic [31:0] expected, bit remote);
    logic [31:0] value;
    bit error;
    int waits;
    apb_access(0, address, 0, value, error, waits);
    if (error || value !== expected) fail($sformatf("register %h reads %h pslverr %b, expected %h", address, value, error, expected));
    if (!remote && waits != 0) fail($sformatf("register %h took %0d wait states", address, waits));
    if (remote && (waits < 2 || waits > 7)) fail($sformatf("clk-side register %h took %0d wait states", address, waits));
  endtask

  task automatic round_robin(int first);
    int base;
    int expected;
    bit reached;
    apb_write(AGE_LIMIT, 32'd255);
    apb_write(CONTROL, 32'h01);
    wait_cycles(60);
    base = sb.items_seen();
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 3; i++) send_queue[c].push_back(fresh_op(c, 0));
    end
    wait_cycles(60);
    apb_write(CONTROL, 32'hF1);
    wait_cycles(100);
    send_queue[first].push_back(sync_op(first, 0));
    wait_markers(sb.markers_seen() + 1, 400, reached);
    if (!reached) fail("the sync behind the round-robin grants never left");
    for (int n = 0; n < 12; n++) begin
      expected = (first + n) % 4;
      if (base + n >= sb.items_seen() || sb.item[base + n][31:16] != channel_vmid(expected)) begin
        fail($sformatf("grant %0d after the channels were enabled was not from ing%0d", n, expected));
        break;
      end
    end
    apb_write(AGE_LIMIT, 32'h40);
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] last;
    logic [31:0] dropped;
    logic [31:0] replaced;
    bit error;
    int waits;
    int waited;
    int items;
    longint credits;
    longint low;
    watchdog_cycles = 60000;
    power_on();

    // reset values and wait states
    apb_probe(CONTROL, 32'hF1, 0);
    apb_probe(AGE_LIMIT, 32'h40, 0);
    apb_probe(STATUS, 32'hF, 1);
    for (logic [11:0] address = ACCEPTED; address <= STALL_CYCLES; address += 4) apb_probe(address, 0, 1);
    apb_probe(12'h00C, 0, 0);
    apb_probe(12'h02C, 0, 0);
    apb_probe(12'h030, 0, 0);
    apb_probe(12'h040, 0, 0);
    apb_probe(12'h100, 0, 0);
    apb_probe(12'hFFC, 0, 0);

    // writes, read-only and unmapped words
    apb_write(CONTROL, 32'hFFFF_FFFF);
    apb_expect(CONTROL, 32'hF1, "all ones");
    apb_write(CONTROL, 32'h0);
    apb_expect(CONTROL, 32'h0, "zero");
    apb_write(CONTROL, 32'h55);
    apb_expect(CONTROL, 32'h51, "0x55");
    apb_write(CONTROL, 32'hF1);
    apb_write(AGE_LIMIT, 32'h1FF);
    apb_expect(AGE_LIMIT, 32'hFF, "0x1FF");
    apb_write(AGE_LIMIT, 32'h40);
    apb_write(STATUS, 32'h0);
    apb_write(ACCEPTED, 32'h1234);
    apb_write(STALL_CYCLES, 32'hFFFF);
    apb_write(12'h030, 32'hDEAD);
    apb_write(12'hFFC, 32'hBEEF);
    apb_probe(STATUS, 32'hF, 1);
    apb_probe(ACCEPTED, 0, 1);
    apb_probe(STALL_CYCLES, 0, 1);
    apb_probe(12'h030, 0, 0);
    apb_probe(12'hFFC, 0, 0);
    apb_expect(CONTROL, 32'hF1, "after other writes");
    apb_expect(AGE_LIMIT, 32'h40, "after other writes");

    // round robin: four heads enabled in the same cycle are granted in turn from the channel after the last grant,
    // and a sync drains the entries in that order
    round_robin(0);
    send_queue[1].push_back(fresh_op(1, 0));
    wait_cycles(150);
    round_robin(2);

    // clk-side words answer with an error during rst_n, and a write to a pclk-side word carries over
    assert_clk_reset("before register errors");
    wait_cycles(20);
    for (logic [11:0] address = STATUS; address <= STALL_CYCLES; address += 4) begin
      if (address == 12'h00C) continue;
      apb_access(0, address, 0, value, error, waits);
      if (!error || value != 0) fail($sformatf("register %h in rst_n: pslverr %b data %h", address, error, value));
    end
    apb_write(AGE_LIMIT, 32'h18);
    apb_expect(AGE_LIMIT, 32'h18, "written in rst_n");
    apb_probe(12'h030, 0, 0);
    release_clk_reset(0);
    wait_cycles(300);
    apb_probe(ACCEPTED, 0, 1);
    lone_op_latency(0, low);
    if (low < 24 || low > 24 + 24) fail($sformatf("lone op took %0d cycles with AGE_LIMIT 24 written in rst_n", low));

    // AGE_LIMIT lowered below the age of waiting entries
    apb_write(AGE_LIMIT, 32'd255);
    wait_cycles(100);
    items = sb.items_seen();
    for (int i = 0; i < 10; i++) send_queue[0].push_back(fresh_op(0, 0));
    wait_cycles(150);
    if (sb.items_seen() != items) fail("entries left before AGE_LIMIT 255");
    apb_write(AGE_LIMIT, 32'd50);
    waited = 0;
    while (sb.items_seen() < items + 10 && waited < 80) begin
      wait_cycles(1);
      waited++;
    end
    $display("AGE_LIMIT lowered to 50 under entries aged about 150: drained %0d cycles after the write", waited);
    if (sb.items_seen() < items + 10) fail("entries older than a lowered AGE_LIMIT stayed in the window");
    apb_write(AGE_LIMIT, 32'd0);
    wait_cycles(100);
    lone_op_latency(0, low);
    if (low < 0 || low > 24) fail($sformatf("lone op took %0d cycles with AGE_LIMIT 0", low));
    apb_write(AGE_LIMIT, 32'd64);

    // under traffic the window, ingress and egress hold items, while the trackers can be empty between syncs
    for (int c = 0; c < 4; c++) gen_mode[c] = GEN_WORKLOAD;
    wait_cycles(400);
    apb_access(0, STATUS, 0, value, error, waits);
    if (error || value[31:4] != 0 || value[2:0] != 0) fail($sformatf("STATUS %h pslverr %b under traffic", value, error));

    // counters read while they count
    last = 0;
    for (int r = 0; r < 8; r++) begin
      low = 0;
      for (int c = 0; c < 4; c++) low += (credits_received[c] > FIFO_DEPTH) ? credits_received[c] - FIFO_DEPTH : 0;
      low -= 16;
      apb_read(ACCEPTED, value);
      if (longint'(value) < low || longint'(value) > sb.ops_sent() || value < last) begin
        fail($sformatf("ACCEPTED read %0d while counting, bounds %0d..%0d, last %0d", value, low, sb.ops_sent(), last));
      end
      last = value;
      wait_cycles(random_range(3, 40));
    end

    // a channel disabled and enabled in mid traffic
    apb_write(CONTROL, 32'hD1);
    wait_cycles(60);
    credits = credits_received[1];
    wait_cycles(340);
    items = items_of_channel(1);
    wait_cycles(800);
    if (items_of_channel(1) != items) fail("ing1 ops were emitted while ing1 was disabled");
    if (credits_received[1] != credits) fail("ing1 returned credit while disabled");
    apb_write(CONTROL, 32'hF1);
    wait_cycles(400);
    if (items_of_channel(1) == items) fail("ing1 did not resume after it was enabled");

    // coalescing disabled in mid traffic
    apb_write(CONTROL, 32'hF0);
    wait_cycles(300);
    apb_read(DROPPED, dropped);
    apb_read(REPLACED, replaced);
    wait_cycles(800);
    apb_read(DROPPED, value);
    if (value != dropped) fail($sformatf("DROPPED rose from %0d to %0d with coalescing disabled", dropped, value));
    apb_read(REPLACED, value);
    if (value != replaced) fail($sformatf("REPLACED rose from %0d to %0d with coalescing disabled", replaced, value));
    apb_write(CONTROL, 32'hF1);
    wait_cycles(300);
    finish_segment("registers");
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "latency": run_latency();
      "coalesce": run_coalesce();
      "throughput": run_throughput();
      "sync_limits": run_sync_limits();
      "epoch_wrap": run_epoch_wrap();
      "backpressure": run_backpressure();
      "reset_clk": run_reset_clk();
      "reset_apb": run_reset_apb();
      "registers": run_registers();
      default: fail($sformatf("no run named %s", name));
    endcase
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    watchdog_cycles = 200000;
    random_state = 64'h9E37_79B9_7F4A_7C15;
    rst_release_cycle = 0;
    neighbour_release_cycle = 0;
    rst_low_edges = 0;
    neighbour_low_edges = 0;
    reset_noise = 0;
    idle_noise = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    neighbour_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int c = 0; c < 4; c++) begin
      send_queue[c].delete();
      gen_sequence[c] = 0;
      gen_since_sync[c] = 0;
      transaction_next[c] = 0;
      gen_copy_base[c] = '0;
    end
    sb = new();
    default_neighbours();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    begin
      longint seed;
      if ($value$plusargs("seed=%d", seed)) random_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    end
    $display("run %s, clk period %0.3f ns", test_name, period_ns);
    run_test(test_name);
    errors += sb.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
