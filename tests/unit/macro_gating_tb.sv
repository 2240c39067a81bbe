`timescale 1ns/1ps

module macro_gating_tb;

  localparam real PERIOD_NS = 0.853333;
  localparam real DRIVE_NS = 0.1;

  typedef enum int { GATE_KEY, GATE_H, GATE_TEMPLATE, GATE_RK, GATE_PN_READ, GATE_PN_WRITE, GATES } gate_e;

  localparam string GATE_NAMES [GATES] = '{"key", "h", "template", "rk", "pn_read", "pn_write"};

  logic   clk = 0;
  logic   scan_en = 0;
  int     failures = 0;
  longint cycle = 0;
  int     cycles = 4000;

  always #(PERIOD_NS / 2) clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
  endfunction

  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
    #(DRIVE_NS);
  endtask

  // reference memory
  // a read is checked only at an address that was written, because the macro models start unknown
  class memory_model #(int ADDR_BITS = 6, int DATA_BITS = 64);
    logic [DATA_BITS-1:0] words [2**ADDR_BITS];
    bit                   known [2**ADDR_BITS];
    logic [DATA_BITS-1:0] expected;
    bit                   expect_read;
    int                   reads;
    int                   writes;
    int                   checked;

    function logic [DATA_BITS-1:0] random_word();
      logic [DATA_BITS-1:0] word;
      for (int part = 0; part < DATA_BITS / 32; part++) begin
        word[part * 32 +: 32] = $urandom();
      end
      return word;
    endfunction

    function void read(logic [ADDR_BITS-1:0] address);
      expect_read = known[address];
      expected = words[address];
      reads++;
    endfunction

    function void write(logic [ADDR_BITS-1:0] address, logic [DATA_BITS-1:0] data);
      words[address] = data;
      known[address] = 1;
      writes++;
    endfunction

    // last read against the port's data
    function bit check(logic [DATA_BITS-1:0] data);
      if (!expect_read) return 1;
      expect_read = 0;
      checked++;
      return data === expected;
    endfunction
  endclass

  // single-port wrappers
  logic         key_ce = 0;
  logic         key_we = 0;
  logic [5:0]   key_addr = 0;
  logic [255:0] key_wdata = 0;
  logic [255:0] key_rdata;

  logic         h_ce = 0;
  logic         h_we = 0;
  logic [6:0]   h_addr = 0;
  logic [63:0]  h_wdata = 0;
  logic [63:0]  h_rdata;

  logic         template_ce = 0;
  logic         template_we = 0;
  logic [7:0]   template_addr = 0;
  logic [127:0] template_wdata = 0;
  logic [127:0] template_rdata;

  logic         rk_ce = 0;
  logic         rk_we = 0;
  logic [7:0]   rk_addr = 0;
  logic [127:0] rk_wdata = 0;
  logic [127:0] rk_rdata;

  sram_key_64x256 u_key (
    .clk(clk),
    .scan_en(scan_en),
    .ce(key_ce),
    .we(key_we),
    .addr(key_addr),
    .wdata(key_wdata),
    .rdata(key_rdata)
  );

  sram_h_128x64 u_h (
    .clk(clk),
    .scan_en(scan_en),
    .ce(h_ce),
    .we(h_we),
    .addr(h_addr),
    .wdata(h_wdata),
    .rdata(h_rdata)
  );

  sram_template_256x128 u_template (
    .clk(clk),
    .scan_en(scan_en),
    .ce(template_ce),
    .we(template_we),
    .addr(template_addr),
    .wdata(template_wdata),
    .rdata(template_rdata)
  );

  sram_rk_256x128 u_rk (
    .clk(clk),
    .scan_en(scan_en),
    .ce(rk_ce),
    .we(rk_we),
    .addr(rk_addr),
    .wdata(rk_wdata),
    .rdata(rk_rdata)
  );

  // packet-number wrapper
  // the write clock's enable is the write candidate, and a candidate without a write is a dropped write
  logic        pn_re = 0;
  logic [5:0]  pn_raddr = 0;
  logic [63:0] pn_rdata;
  logic        pn_we = 0;
  logic [5:0]  pn_waddr = 0;
  logic [63:0] pn_wdata = 0;
  logic        pn_write_candidate = 0;
  logic        pn_write_clock_enable;
  logic        pn_write_dropped;

  assign pn_write_dropped = pn_write_candidate & ~pn_we;

  sram_pn_64x64 u_pn (
    .clk(clk),
    .scan_en(scan_en),
    .re(pn_re),
    .raddr(pn_raddr),
    .rdata(pn_rdata),
    .we(pn_we),
    .waddr(pn_waddr),
    .wdata(pn_wdata),
    .write_clock_enable(pn_write_clock_enable),
    .write_dropped(pn_write_dropped)
  );

  memory_model #(6, 256) key_model = new();
  memory_model #(7, 64)  h_model = new();
  memory_model #(8, 128) template_model = new();
  memory_model #(8, 128) rk_model = new();
  memory_model #(6, 64)  pn_model = new();

  // enables held high or low on request, to see the assertions fire
  bit hold [GATES];
  bit drop [GATES];

  // enables left unknown or floating from the end of reset, to see the known-input check fire
  bit unknown [GATES];
  bit floating [GATES];
  bit reset_done;

  assign pn_write_clock_enable = unknown[GATE_PN_WRITE] && reset_done ? 1'bx
                               : floating[GATE_PN_WRITE] && reset_done ? 1'bz
                               : hold[GATE_PN_WRITE] ? 1'b1 : drop[GATE_PN_WRITE] ? 1'b0 : pn_write_candidate;

  function automatic int gate_index(string name);
    for (int gate = 0; gate < GATES; gate++) begin
      if (GATE_NAMES[gate] == name) return gate;
    end
    $fatal(1, "no memory clock gate is named %s", name);
    return 0;
  endfunction

  initial begin
    string name;
    void'($value$plusargs("cycles=%d", cycles));
    if ($value$plusargs("hold_enable=%s", name)) begin
      hold[gate_index(name)] = 1;
      $display("enable of the %s gate held high", name);
    end
    if ($value$plusargs("drop_enable=%s", name)) begin
      drop[gate_index(name)] = 1;
      $display("enable of the %s gate held low", name);
    end
    if (hold[GATE_KEY]) force u_key.clock_enable = 1'b1;
    if (hold[GATE_H]) force u_h.clock_enable = 1'b1;
    if (hold[GATE_TEMPLATE]) force u_template.clock_enable = 1'b1;
    if (hold[GATE_RK]) force u_rk.clock_enable = 1'b1;
    if (hold[GATE_PN_READ]) force u_pn.read_clock_enable = 1'b1;
    if (drop[GATE_KEY]) force u_key.clock_enable = 1'b0;
    if (drop[GATE_H]) force u_h.clock_enable = 1'b0;
    if (drop[GATE_TEMPLATE]) force u_template.clock_enable = 1'b0;
    if (drop[GATE_RK]) force u_rk.clock_enable = 1'b0;
    if (drop[GATE_PN_READ]) force u_pn.read_clock_enable = 1'b0;
    if ($value$plusargs("unknown_enable=%s", name)) begin
      unknown[gate_index(name)] = 1;
      $display("enable of the %s gate left unknown after reset", name);
    end
    if ($value$plusargs("floating_enable=%s", name)) begin
      floating[gate_index(name)] = 1;
      $display("enable of the %s gate left floating after reset", name);
    end
  end

  task automatic leave_enables_unknown();
    if (unknown[GATE_KEY]) force u_key.clock_enable = 1'bx;
    if (unknown[GATE_H]) force u_h.clock_enable = 1'bx;
    if (unknown[GATE_TEMPLATE]) force u_template.clock_enable = 1'bx;
    if (unknown[GATE_RK]) force u_rk.clock_enable = 1'bx;
    if (unknown[GATE_PN_READ]) force u_pn.read_clock_enable = 1'bx;
    if (floating[GATE_KEY]) force u_key.clock_enable = 1'bz;
    if (floating[GATE_H]) force u_h.clock_enable = 1'bz;
    if (floating[GATE_TEMPLATE]) force u_template.clock_enable = 1'bz;
    if (floating[GATE_RK]) force u_rk.clock_enable = 1'bz;
    if (floating[GATE_PN_READ]) force u_pn.read_clock_enable = 1'bz;
  endtask

  // gated clock pulses, counted per edge of the core clock
  int edge_pulses [GATES];

  // a rise to X counts as a pulse and fails
  function automatic void count_pulse(gate_e gate, logic level);
    edge_pulses[gate]++;
    if (level !== 1'b1) fail($sformatf("%s: gated clock rose to %b", GATE_NAMES[gate], level));
  endfunction

  always @(posedge u_key.macro_clk) count_pulse(GATE_KEY, u_key.macro_clk);
  always @(posedge u_h.macro_clk) count_pulse(GATE_H, u_h.macro_clk);
  always @(posedge u_template.macro_clk) count_pulse(GATE_TEMPLATE, u_template.macro_clk);
  always @(posedge u_rk.macro_clk) count_pulse(GATE_RK, u_rk.macro_clk);
  always @(posedge u_pn.read_clk) count_pulse(GATE_PN_READ, u_pn.read_clk);
  always @(posedge u_pn.write_clk) count_pulse(GATE_PN_WRITE, u_pn.write_clk);

  // accesses at the edge, from the bench's own drive
  bit access_at_edge [GATES];
  bit dropped_at_edge;
  bit scan_at_edge;

  always @(posedge clk) begin
    scan_at_edge = scan_en;
    access_at_edge[GATE_KEY] = key_ce && !scan_en;
    access_at_edge[GATE_H] = h_ce && !scan_en;
    access_at_edge[GATE_TEMPLATE] = template_ce && !scan_en;
    access_at_edge[GATE_RK] = rk_ce && !scan_en;
    access_at_edge[GATE_PN_READ] = pn_re && !scan_en;
    access_at_edge[GATE_PN_WRITE] = pn_we && !scan_en;
    dropped_at_edge = pn_write_dropped && !scan_en;
  end

  // pulse counts by kind of cycle
  int access_pulses [GATES];
  int scan_pulses [GATES];
  int dropped_pulses [GATES];
  int dropped_quiet [GATES];
  int idle_cycles [GATES];
  int openings [GATES];
  int total_pulses [GATES];
  bit pulsed_before [GATES];

  // the pulses of an edge are judged at the falling edge, so that the gate's own assertion reports first
  always @(negedge clk) begin
    for (int gate = 0; gate < GATES; gate++) begin
      bit pulse;
      pulse = edge_pulses[gate] > 0;
      if (edge_pulses[gate] > 1) begin
        fail($sformatf("%s: %0d clock pulses in one cycle", GATE_NAMES[gate], edge_pulses[gate]));
      end
      if (scan_at_edge) begin
        if (pulse) begin
          scan_pulses[gate]++;
        end else begin
          fail($sformatf("%s: no clock pulse in a scan shift cycle", GATE_NAMES[gate]));
        end
      end else if (access_at_edge[gate]) begin
        if (pulse) begin
          access_pulses[gate]++;
        end else begin
          fail($sformatf("%s: access with no clock pulse", GATE_NAMES[gate]));
        end
      end else if (gate == GATE_PN_WRITE && dropped_at_edge) begin
        if (pulse) begin
          dropped_pulses[gate]++;
        end else begin
          dropped_quiet[gate]++;
        end
      end else begin
        if (pulse) begin
          fail($sformatf("%s: clock pulse in a cycle with no access", GATE_NAMES[gate]));
        end else begin
          idle_cycles[gate]++;
        end
      end
      if (pulse && !pulsed_before[gate]) openings[gate]++;
      if (pulse) total_pulses[gate]++;
      pulsed_before[gate] = pulse;
      edge_pulses[gate] = 0;
    end
  end

  // access rates, redrawn now and then for busy, sparse and idle stretches
  int rate [GATES];

  function automatic int draw_rate();
    int choice;
    choice = $urandom_range(5);
    case (choice)
      0: return 0;
      1: return 10;
      2: return 50;
      3: return 90;
      default: return 100;
    endcase
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  int scan_left = 0;

  // one cycle of traffic
  // accesses in scan shift are driven too, and the model ignores them because the wrapper blocks them
  task automatic drive_cycle();
    bit shifting;

    for (int gate = 0; gate < GATES; gate++) begin
      if ($urandom_range(63) == 0) rate[gate] = draw_rate();
    end

    if (scan_left == 0 && $urandom_range(149) == 0) scan_left = 1 + $urandom_range(5);
    shifting = scan_left > 0;
    scan_en = shifting;
    if (shifting) scan_left--;

    key_ce = chance(rate[GATE_KEY]);
    key_we = chance(35);
    key_addr = 6'($urandom());
    key_wdata = key_model.random_word();
    if (key_ce && !shifting) begin
      if (key_we) key_model.write(key_addr, key_wdata);
      else key_model.read(key_addr);
    end

    h_ce = chance(rate[GATE_H]);
    h_we = chance(35);
    h_addr = 7'($urandom());
    h_wdata = h_model.random_word();
    if (h_ce && !shifting) begin
      if (h_we) h_model.write(h_addr, h_wdata);
      else h_model.read(h_addr);
    end

    template_ce = chance(rate[GATE_TEMPLATE]);
    template_we = chance(35);
    template_addr = 8'($urandom());
    template_wdata = template_model.random_word();
    if (template_ce && !shifting) begin
      if (template_we) template_model.write(template_addr, template_wdata);
      else template_model.read(template_addr);
    end

    rk_ce = chance(rate[GATE_RK]);
    rk_we = chance(35);
    rk_addr = 8'($urandom());
    rk_wdata = rk_model.random_word();
    if (rk_ce && !shifting) begin
      if (rk_we) rk_model.write(rk_addr, rk_wdata);
      else rk_model.read(rk_addr);
    end

    // the read sees the word from before a write of the same cycle
    pn_re = chance(rate[GATE_PN_READ]);
    pn_raddr = 6'($urandom());
    pn_write_candidate = chance(rate[GATE_PN_WRITE]);
    pn_we = pn_write_candidate && chance(75);
    pn_waddr = chance(20) ? pn_raddr : 6'($urandom());
    pn_wdata = pn_model.random_word();
    if (pn_re && !shifting) pn_model.read(pn_raddr);
    if (pn_we && !shifting) pn_model.write(pn_waddr, pn_wdata);
  endtask

  task automatic check_reads();
    if (!key_model.check(key_rdata)) fail($sformatf("key read 0x%064h, expected 0x%064h", key_rdata, key_model.expected));
    if (!h_model.check(h_rdata)) fail($sformatf("H read 0x%016h, expected 0x%016h", h_rdata, h_model.expected));
    if (!template_model.check(template_rdata)) begin
      fail($sformatf("template read 0x%032h, expected 0x%032h", template_rdata, template_model.expected));
    end
    if (!rk_model.check(rk_rdata)) fail($sformatf("round key read 0x%032h, expected 0x%032h", rk_rdata, rk_model.expected));
    if (!pn_model.check(pn_rdata)) fail($sformatf("packet number read 0x%016h, expected 0x%016h", pn_rdata, pn_model.expected));
  endtask

  // every kind of cycle seen on every gate
  task automatic check_seen();
    for (int gate = 0; gate < GATES; gate++) begin
      if (access_pulses[gate] == 0) fail($sformatf("%s: no access was made", GATE_NAMES[gate]));
      if (idle_cycles[gate] == 0) fail($sformatf("%s: no idle cycle was seen", GATE_NAMES[gate]));
      if (scan_pulses[gate] == 0) fail($sformatf("%s: no scan shift cycle was seen", GATE_NAMES[gate]));
      if (openings[gate] < 2) fail($sformatf("%s: the gate opened %0d times", GATE_NAMES[gate], openings[gate]));
    end
    if (dropped_pulses[GATE_PN_WRITE] + dropped_quiet[GATE_PN_WRITE] == 0) fail("pn_write: no dropped write was seen");
    if (key_model.checked == 0 || h_model.checked == 0 || template_model.checked == 0 || rk_model.checked == 0
        || pn_model.checked == 0) begin
      fail("a memory had no read checked");
    end
  endtask

  function automatic string column(string text);
    string padded = text;
    while (padded.len() < 8) padded = {padded, " "};
    return padded;
  endfunction

  task automatic report();
    $display("gate      pulses  access  scan  dropped  idle  openings");
    for (int gate = 0; gate < GATES; gate++) begin
      $display("%s  %6d  %6d  %4d  %7d  %4d  %8d", column(GATE_NAMES[gate]), total_pulses[gate], access_pulses[gate],
               scan_pulses[gate], dropped_pulses[gate], idle_cycles[gate], openings[gate]);
    end
    $display("pn_write: %0d dropped writes, %0d of them with a pulse", dropped_pulses[GATE_PN_WRITE] + dropped_quiet[GATE_PN_WRITE],
             dropped_pulses[GATE_PN_WRITE]);
    $display("memory    reads  writes  reads checked");
    $display("key       %5d  %6d  %13d", key_model.reads, key_model.writes, key_model.checked);
    $display("h         %5d  %6d  %13d", h_model.reads, h_model.writes, h_model.checked);
    $display("template  %5d  %6d  %13d", template_model.reads, template_model.writes, template_model.checked);
    $display("rk        %5d  %6d  %13d", rk_model.reads, rk_model.writes, rk_model.checked);
    $display("pn        %5d  %6d  %13d", pn_model.reads, pn_model.writes, pn_model.checked);
  endtask

  initial begin
    for (int gate = 0; gate < GATES; gate++) rate[gate] = draw_rate();

    // the wrappers have no reset, and the two cycles before traffic stand for it
    step(2);
    reset_done = 1;
    leave_enables_unknown();

    repeat (cycles) begin
      drive_cycle();
      step();
      check_reads();
    end

    // idle tail so that the last cycle is judged
    key_ce = 0;
    h_ce = 0;
    template_ce = 0;
    rk_ce = 0;
    pn_re = 0;
    pn_we = 0;
    pn_write_candidate = 0;
    scan_en = 0;
    step(2);

    report();
    check_seen();
    if (failures != 0) $fatal(1, "BENCH FAIL: %0d failures", failures);
    $display("BENCH PASS");
    $finish;
  end

  // gate inputs known after reset
  // the gate's own assertions skip a cycle with an unknown input, so an enable that never resolves is caught here
  // this process comes last so that the four-state simulator seeds the earlier ones as before
  function automatic void check_known(gate_e gate, logic enable, logic access, logic allowed);
    if ($isunknown({enable, access, allowed})) begin
      fail($sformatf("%s: gate input unknown after reset (enable %b, access %b, allowed %b)", GATE_NAMES[gate], enable,
                     access, allowed));
    end
  endfunction

  always @(posedge clk) begin
    if (reset_done) begin
      check_known(GATE_KEY, u_key.u_clock_gate.enable, u_key.u_clock_gate.access, u_key.u_clock_gate.allowed);
      check_known(GATE_H, u_h.u_clock_gate.enable, u_h.u_clock_gate.access, u_h.u_clock_gate.allowed);
      check_known(GATE_TEMPLATE, u_template.u_clock_gate.enable, u_template.u_clock_gate.access,
                  u_template.u_clock_gate.allowed);
      check_known(GATE_RK, u_rk.u_clock_gate.enable, u_rk.u_clock_gate.access, u_rk.u_clock_gate.allowed);
      check_known(GATE_PN_READ, u_pn.u_read_clock_gate.enable, u_pn.u_read_clock_gate.access,
                  u_pn.u_read_clock_gate.allowed);
      check_known(GATE_PN_WRITE, u_pn.u_write_clock_gate.enable, u_pn.u_write_clock_gate.access,
                  u_pn.u_write_clock_gate.allowed);
    end
  end

endmodule
