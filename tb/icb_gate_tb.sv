package icb_gate_tb_pkg;

  localparam int GATES = 64;

  typedef enum int {
    GATE_UNIT,
    GATE_INPUT,
    GATE_CROSSING,
    GATE_ENTRY,
    GATE_ARBITER
  } gate_kind_t;

  // bench phases
  bit     armed = 1'b0;
  bit     in_reset = 1'b0;
  bit     idle = 1'b0;
  longint cycle = 0;

  // one row per gate
  int         gates = 0;
  string      gate_name [GATES];
  gate_kind_t gate_kind [GATES];
  int         gate_index [GATES];
  longint     gated_edges [GATES];
  longint     reset_edges [GATES];
  longint     idle_edges [GATES];
  longint     samples [GATES];
  bit         reported [GATES];
  int         violations = 0;

  function automatic void fail(string text);
    violations++;
    if (violations <= 40) $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

  function automatic int find(string text, string part);
    for (int k = 0; k + part.len() <= text.len(); k++) begin
      if (text.substr(k, k + part.len() - 1) == part) return k;
    end
    return -1;
  endfunction

  // generate index, as in g_entry[12]
  function automatic int index_after(string text, string part);
    int start;
    int stop;
    start = find(text, part);
    if (start < 0) return -1;
    start += part.len();
    stop = start;
    while (stop < text.len() && text[stop] != "]") stop++;
    return text.substr(start, stop - 1).atoi();
  endfunction

  // the same names stand in the RTL and in the flat netlist, so a gate is told by its path
  function automatic int enrol(string path);
    int id;
    int first;
    int last;
    if (gates >= GATES) begin
      fail($sformatf("more than %0d clock gates", GATES));
      return -1;
    end
    id = gates++;
    first = find(path, "dut.");
    last = find(path, ".u_probe");
    gate_name[id] = (first >= 0 && last > first) ? path.substr(first + 4, last - 1) : path;
    gate_index[id] = -1;
    if (find(gate_name[id], "u_window.g_entry[") >= 0) begin
      gate_kind[id] = GATE_ENTRY;
      gate_index[id] = index_after(gate_name[id], "u_window.g_entry[");
    end else if (find(gate_name[id], "u_arbiter.") >= 0) begin
      gate_kind[id] = GATE_ARBITER;
    end else if (find(gate_name[id], "u_clk_bridge.") >= 0) begin
      gate_kind[id] = GATE_CROSSING;
    end else if (find(gate_name[id], "u_input_gate") >= 0) begin
      gate_kind[id] = GATE_INPUT;
      gate_index[id] = index_after(gate_name[id], "g_ingress[");
    end else begin
      gate_kind[id] = GATE_UNIT;
    end
    gated_edges[id] = 0;
    reset_edges[id] = 0;
    idle_edges[id] = 0;
    samples[id] = 0;
    reported[id] = 1'b0;
    return id;
  endfunction

endpackage

module icb_gate_probe (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);
  import icb_gate_tb_pkg::*;

  int id = -1;

  initial id = enrol($sformatf("%m"));

  always @(posedge gated_clk) begin
    if (id >= 0 && armed) begin
      gated_edges[id]++;
      if (in_reset) reset_edges[id]++;
      if (idle) idle_edges[id]++;
    end
  end

  // the ingress input gate follows ing<c>_valid alone and is not opened by reset
  always @(posedge clk) begin
    if (id >= 0 && armed) begin
      samples[id]++;
      if (test_enable !== 1'b0 && !reported[id]) begin
        reported[id] = 1'b1;
        fail($sformatf("%s: SE is %b with scan_en held low", gate_name[id], test_enable));
      end
      if (in_reset && gate_kind[id] != GATE_INPUT && enable !== 1'b1 && !reported[id]) begin
        reported[id] = 1'b1;
        fail($sformatf("%s: enable is %b in reset", gate_name[id], enable));
      end
    end
  end

endmodule

module icb_gate_tb;
  import icb_gate_tb_pkg::*;

  localparam int DEPTH = 28;
  localparam int ROUNDS = 4;
  localparam int RESET_CYCLES = 48;
  localparam int SETTLE_CYCLES = 300;
  localparam int IDLE_CYCLES = 512;
  localparam longint WATCHDOG_CYCLES = 20000;

  localparam logic [11:0] AGE_LIMIT = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ACCEPTED = 12'h010;
  localparam logic [11:0] STALL_CYCLES = 12'h028;

  localparam logic [2:0] KIND_TLB = 3'd0;
  localparam logic [2:0] KIND_SYNC = 3'd2;

  // clocks, with pclk at an odd phase against clk
  real  period_ns;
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

  // ports
  logic         rst_n;
  logic         presetn;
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

  // probes on every gate cell
  bind ICGx1_ASAP7_75t_R icb_gate_probe u_probe (
    .clk         (CLK),
    .enable      (ENA),
    .test_enable (SE),
    .gated_clk   (GCLK)
  );

  longint release_cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR watchdog: still going at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // mesh router
  logic [127:0] send_queue [4][$];
  int           router_credit [4];
  longint       flits_sent [4];

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n) begin
        router_credit[c] = 0;
        ing_valid[c] <= 1'b0;
        ing_flit[c] <= '0;
      end else begin
        if (ing_credit[c]) router_credit[c]++;
        if (router_credit[c] > 0 && send_queue[c].size() > 0) begin
          router_credit[c]--;
          flits_sent[c]++;
          ing_valid[c] <= 1'b1;
          ing_flit[c] <= send_queue[c].pop_front();
        end else begin
          ing_valid[c] <= 1'b0;
          ing_flit[c] <= '0;
        end
      end
    end
  end

  // cluster stops
  int     stop_owed [4];
  longint invalidations_out;
  longint markers_out;
  longint ack_due [16][$];

  always @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (!rst_n) begin
        stop_owed[e] = 64;
        egr_credit[e] <= 1'b0;
      end else begin
        if (egr_valid[e]) begin
          stop_owed[e]++;
          if (egr_flit[e][2:0] == KIND_SYNC) begin
            if (e == 0) markers_out++;
            for (int k = 4 * e; k < 4 * e + 4; k++) ack_due[k].push_back(cycle + 4 + k % 4);
          end else if (e == 0) begin
            invalidations_out++;
          end
        end
        if (cycle >= release_cycle + 4 && stop_owed[e] > 0) begin
          stop_owed[e]--;
          egr_credit[e] <= 1'b1;
        end else begin
          egr_credit[e] <= 1'b0;
        end
      end
    end
  end

  // cluster acknowledgments
  always @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (!rst_n) begin
        ack_due[k].delete();
        ack_valid[k] <= 1'b0;
      end else if (ack_due[k].size() > 0 && ack_due[k][0] <= cycle) begin
        void'(ack_due[k].pop_front());
        ack_valid[k] <= 1'b1;
      end else begin
        ack_valid[k] <= 1'b0;
      end
    end
  end

  // requesters
  int     requester_owed [4];
  longint responses;

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n) begin
        requester_owed[c] = 16;
        rsp_credit[c] <= 1'b0;
      end else begin
        if (rsp_valid[c]) begin
          responses++;
          requester_owed[c]++;
        end
        if (cycle >= release_cycle + 4 && requester_owed[c] > 0) begin
          requester_owed[c]--;
          rsp_credit[c] <= 1'b1;
        end else begin
          rsp_credit[c] <= 1'b0;
        end
      end
    end
  end

  // APB master on pclk
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits;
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
    if (apb_pslverr) fail($sformatf("APB access to %h ended with pslverr", address));
    @(posedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    apb_access(1, address, wdata, rdata);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    apb_access(0, address, 0, rdata);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // operations
  longint legal_sent;
  longint syncs_sent;
  int     round_legal;
  int     written_bound;

  function automatic logic [127:0] invalidation(int c, logic [2:0] level, logic [43:0] address);
    logic [127:0] flit;
    flit = '0;
    flit[2:0] = KIND_TLB;
    flit[4:3] = 2'd1;
    flit[7:5] = level;
    flit[31:16] = 16'h0100 + 16'(c);
    flit[47:32] = 16'(c);
    flit[91:48] = address;
    return flit;
  endfunction

  task automatic send_invalidation(int c, logic [2:0] level, logic [43:0] address);
    send_queue[c].push_back(invalidation(c, level, address));
    legal_sent++;
    round_legal++;
  endtask

  task automatic send_sync(int c, int transaction);
    logic [127:0] flit;
    flit = '0;
    flit[2:0] = KIND_SYNC;
    flit[101:92] = {2'(c), 8'h5A};
    flit[115:102] = 14'(transaction);
    send_queue[c].push_back(flit);
    syncs_sent++;
  endtask

  function automatic logic [43:0] address_of(int c, int round, int n);
    return {2'(c), 6'(round), 4'(n), 32'h0004_1000};
  endfunction

  function automatic bit queues_empty();
    for (int c = 0; c < 4; c++) begin
      if (send_queue[c].size() > 0) return 0;
    end
    for (int k = 0; k < 16; k++) begin
      if (ack_due[k].size() > 0) return 0;
    end
    return responses == syncs_sent;
  endfunction

  // wait for an empty block
  task automatic drain(string what);
    logic [31:0] status;
    int waited;
    waited = 0;
    forever begin
      if (queues_empty()) begin
        apb_read(STATUS, status);
        if (status == 32'hF && queues_empty()) return;
      end
      wait_cycles(16);
      waited += 16;
      if (waited > 6000) begin
        fail($sformatf("%s: the ICB did not drain", what));
        return;
      end
    end
  endtask

  // each round starts on an empty window, so it writes no entry above its own count of invalidations
  task automatic run_round(int round);
    round_legal = 0;
    for (int c = 0; c < 4; c++) begin
      case (round)
        0: begin
          send_invalidation(c, 3'd0, address_of(c, round, 0));
          send_invalidation(c, 3'd0, address_of(c, round, 0));
          send_invalidation(c, 3'd1, address_of(c, round, 0));
        end
        1: begin
          for (int n = 0; n < 3; n++) send_invalidation(c, 3'd0, address_of(c, round, n));
        end
        2: begin
          send_invalidation(c, 3'd0, address_of(c, round, 0));
          send_sync(c, round);
          send_invalidation(c, 3'd0, address_of(c, round, 0));
        end
        default: begin
          send_invalidation(c, 3'd2, address_of(c, round, 0));
          send_invalidation(c, 3'd0, address_of(c, round, 0) | 44'h001);
          send_invalidation(c, 3'd1, address_of(c, round, 0) | 44'h200);
        end
      endcase
    end
    send_sync(round % 4, 16 + round);
    if (round_legal > written_bound) written_bound = round_legal;
    drain($sformatf("round %0d", round));
  endtask

  // no gate may pulse while nothing happens at the ports. the control crossing runs continuously and opens
  // the bridge's gate for every transfer, so that gate alone is not counted here.
  task automatic idle_phase(string what);
    longint counted [GATES];
    for (int id = 0; id < gates; id++) counted[id] = idle_edges[id];
    idle = 1'b1;
    wait_cycles(IDLE_CYCLES);
    idle = 1'b0;
    for (int id = 0; id < gates; id++) begin
      if (gate_kind[id] != GATE_CROSSING && idle_edges[id] != counted[id]) begin
        fail($sformatf("%s: %s pulsed %0d times in %0d idle cycles", what, gate_name[id], idle_edges[id] - counted[id],
                       IDLE_CYCLES));
      end
    end
  endtask

  // gates under test
  int arbiter_gate;
  int entry_gate [DEPTH];
  int input_gate [4];

  task automatic find_gates();
    arbiter_gate = -1;
    for (int i = 0; i < DEPTH; i++) entry_gate[i] = -1;
    for (int c = 0; c < 4; c++) input_gate[c] = -1;
    for (int id = 0; id < gates; id++) begin
      case (gate_kind[id])
        GATE_ARBITER: arbiter_gate = id;
        GATE_ENTRY: begin
          if (gate_index[id] < 0 || gate_index[id] >= DEPTH || entry_gate[gate_index[id]] >= 0) begin
            fail($sformatf("%s: not one of %0d window entries", gate_name[id], DEPTH));
          end else begin
            entry_gate[gate_index[id]] = id;
          end
        end
        GATE_INPUT: begin
          if (gate_index[id] < 0 || gate_index[id] > 3 || input_gate[gate_index[id]] >= 0) begin
            fail($sformatf("%s: not one of four ingress input gates", gate_name[id]));
          end else begin
            input_gate[gate_index[id]] = id;
          end
        end
        default: ;
      endcase
    end
    if (arbiter_gate < 0) fail("no clock gate found in u_arbiter");
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_gate[i] < 0) fail($sformatf("no clock gate found in window entry %0d", i));
    end
    for (int c = 0; c < 4; c++) begin
      if (input_gate[c] < 0) fail($sformatf("no input clock gate found in ingress %0d", c));
    end
    $display("%0d clock gates found", gates);
  endtask

  initial begin
    logic [31:0] accepted_start;
    logic [31:0] stalls_start;
    logic [31:0] accepted_end;
    logic [31:0] stalls_end;
    logic [31:0] value;
    longint      edges_start [GATES];
    longint      flits_start [4];
    longint      heads;
    longint      grants;
    longint      edges;
    longint      fewest;
    longint      most;

    rst_n = 1'b0;
    presetn = 1'b0;
    release_cycle = 0;
    legal_sent = 0;
    syncs_sent = 0;
    written_bound = 0;
    invalidations_out = 0;
    markers_out = 0;
    responses = 0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int c = 0; c < 4; c++) begin
      send_queue[c].delete();
      flits_sent[c] = 0;
    end
    $display("run clock_gates, clk period %0.3f ns", period_ns);

    // reset, every gate open but the input gates
    wait_cycles(2);
    find_gates();
    armed = 1'b1;
    in_reset = 1'b1;
    wait_cycles(RESET_CYCLES);
    in_reset = 1'b0;
    for (int id = 0; id < gates; id++) begin
      if (gate_kind[id] != GATE_INPUT && reset_edges[id] < 2) begin
        fail($sformatf("%s: gated clock pulsed %0d times in reset", gate_name[id], reset_edges[id]));
      end
      if (gate_kind[id] == GATE_INPUT && reset_edges[id] != 0) begin
        fail($sformatf("%s: gated clock pulsed %0d times in reset with ing_valid low", gate_name[id], reset_edges[id]));
      end
    end
    rst_n = 1'b1;
    presetn = 1'b1;
    release_cycle = cycle;

    // idle after reset
    wait_cycles(SETTLE_CYCLES);
    idle_phase("after reset");

    // workload
    apb_write(AGE_LIMIT, 32'd16);
    apb_read(ACCEPTED, accepted_start);
    apb_read(STALL_CYCLES, stalls_start);
    for (int id = 0; id < gates; id++) edges_start[id] = gated_edges[id];
    for (int c = 0; c < 4; c++) flits_start[c] = flits_sent[c];
    for (int round = 0; round < ROUNDS; round++) run_round(round);
    apb_read(ACCEPTED, accepted_end);
    apb_read(STALL_CYCLES, stalls_end);
    grants = longint'(accepted_end - accepted_start);
    heads = grants + longint'(stalls_end - stalls_start);
    $display("workload: %0d ops accepted, %0d stall cycles, %0d invalidations and %0d markers out, %0d responses",
             grants, stalls_end - stalls_start, invalidations_out, markers_out, responses);
    if (grants != legal_sent + syncs_sent) fail($sformatf("ACCEPTED moved by %0d, bench sent %0d", grants, legal_sent + syncs_sent));
    if (markers_out != syncs_sent) fail($sformatf("%0d markers out, bench sent %0d syncs", markers_out, syncs_sent));

    // every cycle with a head waiting is a grant or a stall, and the arbiter's gate opens in exactly those
    edges = gated_edges[arbiter_gate] - edges_start[arbiter_gate];
    $display("arbiter gate: %0d gated edges, %0d cycles with a head waiting", edges, heads);
    if (edges != heads) fail($sformatf("arbiter gate pulsed %0d times in %0d cycles with a head waiting", edges, heads));

    // ingress input gates
    for (int c = 0; c < 4; c++) begin
      edges = gated_edges[input_gate[c]] - edges_start[input_gate[c]];
      if (edges != flits_sent[c] - flits_start[c]) begin
        fail($sformatf("ingress %0d input gate pulsed %0d times for %0d flits", c, edges, flits_sent[c] - flits_start[c]));
      end
    end

    // an entry that no round reached opens only for the cycle that each accepted op spends in the op register
    if (written_bound > DEPTH - 8) fail($sformatf("a round sent %0d invalidations, too many to leave entries unwritten", written_bound));
    fewest = -1;
    most = -1;
    for (int i = written_bound; i < DEPTH; i++) begin
      edges = gated_edges[entry_gate[i]] - edges_start[entry_gate[i]];
      if (fewest < 0 || edges < fewest) fewest = edges;
      if (edges > most) most = edges;
      if (edges > grants) fail($sformatf("unwritten window entry %0d gate pulsed %0d times for %0d accepted ops", i, edges, grants));
    end
    $display("window entries %0d to %0d unwritten: %0d to %0d gated edges for %0d accepted ops", written_bound, DEPTH - 1,
             fewest, most, grants);

    // idle after traffic
    wait_cycles(SETTLE_CYCLES);
    idle_phase("after traffic");
    apb_read(STATUS, value);
    if (value != 32'hF) fail($sformatf("STATUS %h after idle", value));

    // every gate checked
    for (int id = 0; id < gates; id++) begin
      if (samples[id] == 0) fail($sformatf("%s: never clocked, SE not checked", gate_name[id]));
    end

    if (violations == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", violations);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
