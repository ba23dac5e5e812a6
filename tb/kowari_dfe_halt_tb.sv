`timescale 1ns/1ps

module kowari_dfe_halt_tb;

  // REGISTER MAP
  localparam logic [5:0] ADDR_CONTROL      = 6'h01;
  localparam logic [5:0] ADDR_ARM          = 6'h02;
  localparam logic [5:0] ADDR_STATUS       = 6'h04;
  localparam logic [5:0] ADDR_MU_FF        = 6'h05;
  localparam logic [5:0] ADDR_BURST_LENGTH = 6'h08;

  localparam logic [15:0] ST_HALTED    = 16'h0001;
  localparam logic [15:0] ST_OVERFLOW  = 16'h0002;
  localparam logic [15:0] ST_STICKY    = 16'h000E;       // OVERFLOW, CORE_RESET and SMP_RESET

  // LIMITS
  localparam int     RING_PAIRS     = 260;                // 256 in the SRAM and four prefetched
  localparam int     REG_LIMIT      = 64;                 // core cycles for reg_ack to rise or to fall
  localparam int     HALT_LIMIT     = 40;                 // core cycles from an overflowing pair to the halt
  localparam int     ARM_LIMIT      = 80;                 // core cycles past the expected arm edge
  localparam int     TAKE_LIMIT     = 24;                 // core cycles for an offered transfer
  localparam int     EXTRA_PAIRS    = 200;                // pairs at most after pair 261 while an ARM is awaited
  localparam longint SMP_PERIOD_PS  = 25000;
  localparam longint SMP_PHASE_PS   = 2917;               // first rising clk_smp edge
  localparam real    DEFAULT_PERIOD = 8.5106;
  localparam real    RUN_LIMIT_NS   = 30.0e6;

  // DESIGN PORTS
  logic        clk_core   = 1'b0;
  logic        clk_smp    = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_smp_n  = 1'b0;
  logic        smp_valid  = 1'b0;
  logic [31:0] smp_data   = '0;
  logic        ref_valid  = 1'b0;
  logic [2:0]  ref_sym    = '0;
  logic        ref_ready;
  logic        hdr_valid  = 1'b0;
  logic [4:0]  hdr_remote = '0;
  logic        hdr_ready;
  logic        out_valid;
  logic [19:0] out_sym;
  logic [2:0]  out_dec;
  logic        reg_req    = 1'b0;
  logic        reg_we     = 1'b0;
  logic [5:0]  reg_addr   = ADDR_STATUS;
  logic [15:0] reg_wdata  = '0;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic [6:0]  scan_out;

  kowari_dfe dut (
    .clk_core   (clk_core),
    .clk_smp    (clk_smp),
    .rst_core_n (rst_core_n),
    .rst_smp_n  (rst_smp_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .ref_valid  (ref_valid),
    .ref_sym    (ref_sym),
    .ref_ready  (ref_ready),
    .hdr_valid  (hdr_valid),
    .hdr_remote (hdr_remote),
    .hdr_ready  (hdr_ready),
    .out_valid  (out_valid),
    .out_sym    (out_sym),
    .out_dec    (out_dec),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (7'd0),
    .scan_out   (scan_out)
  );

  // TIME
  // Every edge falls on a whole picosecond, computed from its index, so that the bench can
  // tell ahead of time which edge comes after which instant.
  real    period_ns = DEFAULT_PERIOD;
  real    period_ps = DEFAULT_PERIOD * 1000.0;
  longint core_edges = 0;
  longint smp_edges = 0;

  // The time goes through a real variable: Verilator reads $realtime inside an integer
  // conversion as whole nanoseconds.
  function automatic longint now_ps();
    real ns;
    ns = $realtime;
    return longint'(ns * 1000.0);
  endfunction

  function automatic longint ps_of(real ns);
    return longint'(ns * 1000.0);
  endfunction

  // Half period k of clk_core ends at this instant: odd k rises, even k falls
  function automatic longint core_half_ps(longint k);
    return longint'(real'(k) * period_ps / 2.0);
  endfunction

  function automatic longint core_rise_ps(longint n);
    return core_half_ps(2 * n - 1);
  endfunction

  function automatic longint core_fall_ps(longint n);         // the falling edge after core edge n
    return core_half_ps(2 * n);
  endfunction

  function automatic longint smp_rise_ps(longint m);
    return SMP_PHASE_PS + (m - 1) * SMP_PERIOD_PS;
  endfunction

  // First core edge strictly after t, or at or after it
  function automatic longint core_after(longint t);
    longint n;
    n = longint'(real'(t) / period_ps);
    if (n < 1) n = 1;
    while (n > 1 && core_rise_ps(n - 1) > t) n--;
    while (core_rise_ps(n) <= t) n++;
    return n;
  endfunction

  function automatic longint core_from(longint t);
    return core_after(t - 1);
  endfunction

  // First falling clk_core edge strictly after t, named by the rising edge before it
  function automatic longint core_fall_after(longint t);
    longint n;
    n = core_after(t) - 1;
    if (n < 1) n = 1;
    while (core_fall_ps(n) <= t) n++;
    return n;
  endfunction

  function automatic longint smp_after(longint t);
    if (t < SMP_PHASE_PS) return 1;
    return (t - SMP_PHASE_PS) / SMP_PERIOD_PS + 2;
  endfunction

  // An input changed on a clock edge would race the flops that sample it
  function automatic logic on_edge(longint t);
    longint k;
    k = longint'(real'(t) * 2.0 / period_ps);
    for (longint j = k - 1; j <= k + 1; j++)
      if (j >= 1 && core_half_ps(j) == t) return 1'b1;
    if (t >= SMP_PHASE_PS && (t - SMP_PHASE_PS) % (SMP_PERIOD_PS / 2) == 0) return 1'b1;
    return 1'b0;
  endfunction

  function automatic longint clear_later(longint t);
    while (on_edge(t)) t++;
    return t;
  endfunction

  function automatic longint clear_earlier(longint t);
    while (on_edge(t)) t--;
    return t;
  endfunction

  function automatic longint max2(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic string rel(longint k);
    if (k >= 0) return $sformatf("+%0d", k);
    return $sformatf("%0d", k);
  endfunction

  // A choice between strings as a function: Verilator pads a literal in a conditional
  // expression to the width of the other branch.
  function automatic string pick(logic condition, string when_true, string when_false);
    if (condition) return when_true;
    return when_false;
  endfunction

  task automatic wait_until_ps(longint t);
    if (t > now_ps()) #(real'(t - now_ps()) / 1000.0);
  endtask

  // Returns at the falling edge after core edge n, or at once when that edge has passed
  task automatic wait_core_edge(longint n);
    while (core_edges < n) @(negedge clk_core);
  endtask

  task automatic wait_smp_edge(longint m);
    while (smp_edges < m) @(negedge clk_smp);
  endtask

  // CLOCKS
  logic clock_fault = 1'b0;

  initial begin : core_clock
    longint k;
    longint t;
    if ($value$plusargs("period_ns=%f", period_ns)) period_ps = period_ns * 1000.0;
    k = 1;
    forever begin
      t = core_half_ps(k);
      wait_until_ps(t);
      if (now_ps() != t) clock_fault = 1'b1;
      if (k % 2 == 1) begin
        core_edges = core_edges + 1;
        clk_core = 1'b1;
      end else begin
        clk_core = 1'b0;
      end
      k++;
    end
  end

  initial begin : sample_clock
    longint t;
    t = SMP_PHASE_PS;
    forever begin
      wait_until_ps(t);
      if (now_ps() != t) clock_fault = 1'b1;
      smp_edges = smp_edges + 1;
      clk_smp = 1'b1;
      wait_until_ps(t + SMP_PERIOD_PS / 2);
      clk_smp = 1'b0;
      t = t + SMP_PERIOD_PS;
    end
  end

  // PORT RECORD
  // Transfers, and from the start of a watch the first edge that saw each ready high.
  longint hdr_takes[$];
  longint ref_takes[$];
  logic   watch_on = 1'b0;
  longint hdr_high_edge = -1;
  longint ref_high_edge = -1;

  always @(posedge clk_core) begin : edge_monitor
    if (hdr_valid === 1'b1 && hdr_ready === 1'b1) hdr_takes.push_back(core_edges);
    if (ref_valid === 1'b1 && ref_ready === 1'b1) ref_takes.push_back(core_edges);
    if (watch_on) begin
      if (hdr_ready !== 1'b0 && hdr_high_edge < 0) hdr_high_edge = core_edges;
      if (ref_ready !== 1'b0 && ref_high_edge < 0) ref_high_edge = core_edges;
    end
  end

  // Rises and falls of the readies, each named by the rising edge before the falling edge that
  // first shows it
  longint hdr_rises[$];
  longint hdr_falls[$];
  logic   hdr_level = 1'b0;

  always @(negedge clk_core) begin : level_monitor
    if ((hdr_ready === 1'b1) != hdr_level) begin
      hdr_level = (hdr_ready === 1'b1);
      if (hdr_level) hdr_rises.push_back(core_edges);
      else hdr_falls.push_back(core_edges);
    end
  end

  function automatic longint first_after(ref longint edges[$], input longint after);
    foreach (edges[i])
      if (edges[i] > after) return edges[i];
    return -1;
  endfunction

  task automatic watch_start();
    hdr_high_edge = -1;
    ref_high_edge = -1;
    watch_on = 1'b1;
  endtask

  // SAMPLE PAIRS
  // A stream puts one pair on the inputs for each rising clk_smp edge from its first edge on.
  // An extended stream goes on after its count through the halt that follows, and stops before
  // the edge on which the block can arm again: the third edge after the request of an ARM not
  // yet acknowledged, or, once it is, the edge after its acknowledge or after the halt's round
  // trip, whichever is later. An ARM acknowledged before the halt arms nothing.
  longint stream_first = 0;
  int     stream_count = 0;
  int     stream_sent = 0;
  logic   stream_extend = 1'b0;
  longint stream_last_edge = 0;
  logic   stream_gap = 1'b0;
  longint extra_edges[$];                               // sample edges of the pairs after the count
  int     trial_number = 0;
  longint arm_edge = -1;                                // edge on which the block last armed
  longint arm_request_ps = -1;                          // the last ARM request of the trial
  longint arm_ack = -1;                                 // its acknowledge edge

  function automatic longint extend_bound();
    longint h;
    if (arm_request_ps < 0) return -1;
    if (arm_ack < 0) return core_after(arm_request_ps) + 3;
    h = first_after(hdr_falls, arm_edge);
    if (h < 0 || arm_ack < h) return -1;
    return max2(arm_ack + 1, round_trip_low(h));
  endfunction

  always @(negedge clk_smp) begin : sample_driver
    logic   more;
    longint bound;
    more = 1'b0;
    if (smp_edges + 1 >= stream_first) begin
      if (stream_sent < stream_count) begin
        more = 1'b1;
      end else if (stream_extend && extra_edges.size() < EXTRA_PAIRS) begin
        bound = extend_bound();
        more = (bound < 0 || smp_rise_ps(smp_edges + 1) < core_rise_ps(bound)) &&
               !(hdr_ready === 1'b1 && first_after(hdr_falls, arm_edge) >= 0);
        if (more) extra_edges.push_back(smp_edges + 1);
      end
    end
    if (more) begin
      // The counted pairs go out on consecutive edges from the first
      if (stream_sent < stream_count && smp_edges + 1 != stream_first + stream_sent) stream_gap = 1'b1;
      smp_valid = 1'b1;
      smp_data = {trial_number[15:0], stream_sent[15:0]};
      stream_sent++;
      stream_last_edge = smp_edges + 1;
    end else begin
      smp_valid = 1'b0;
    end
  end

  task automatic start_stream(longint first, int count, logic extend);
    stream_first = first;
    stream_count = count;
    stream_sent = 0;
    stream_extend = extend;
    extra_edges.delete();
    arm_request_ps = -1;
    arm_ack = -1;
    stream_gap = 1'b0;
  endtask

  // Waits until the stream has put its last counted pair out, and past the edge that samples it
  task automatic wait_stream_sampled();
    wait_smp_edge(stream_first + stream_count - 1);
    check(!stream_gap && stream_sent >= stream_count, "bench",
          $sformatf("%0d pairs planned from sample edge %0d, %0d sent, not on consecutive edges", stream_count,
                    stream_first, stream_sent));
  endtask

  // CHECKS AND RESULTS
  string  case_name = "";
  string  trial_text = "";
  int     trial_failures = 0;
  int     trials_run = 0;
  int     trials_failed = 0;
  string  first_failure = "";
  int     kind_trials[string];
  longint kind_low[string];
  longint kind_high[string];
  logic   kind_keyed[string];
  logic   kind_in_trial[string];
  logic   trial_keyed = 1'b0;
  longint trial_key = 0;
  string  key_name = "";                                // what a trial's key counts, as "ack on"
  string  key_base = "";                                // the edge it counts from
  int     details = 0;

  function automatic void check(logic ok, string kind, string message);
    if (ok) return;
    if (details < 400) $display("DETAIL %s %s: %s: %s at %.3f ns", case_name, kind, trial_text, message, $realtime);
    details++;
    if (first_failure == "") first_failure = $sformatf("%s: %s at %.3f ns", trial_text, message, $realtime);
    if (trial_failures == 0) trials_failed++;
    trial_failures++;
    if (!kind_in_trial.exists(kind)) begin
      kind_in_trial[kind] = 1'b1;
      if (!kind_trials.exists(kind)) begin
        kind_trials[kind] = 0;
        kind_keyed[kind] = 1'b0;
      end
      kind_trials[kind]++;
      if (trial_keyed) begin
        if (!kind_keyed[kind] || trial_key < kind_low[kind]) kind_low[kind] = trial_key;
        if (!kind_keyed[kind] || trial_key > kind_high[kind]) kind_high[kind] = trial_key;
        kind_keyed[kind] = 1'b1;
      end
    end
  endfunction

  task automatic begin_trial(string text);
    trial_text = text;
    trial_failures = 0;
    trial_keyed = 1'b0;
    kind_in_trial.delete();
    trials_run++;
    trial_number++;
    hdr_takes.delete();
    ref_takes.delete();
    hdr_rises.delete();
    hdr_falls.delete();
    watch_on = 1'b0;
  endtask

  task automatic set_key(longint key);
    trial_key = key;
    trial_keyed = 1'b1;
  endtask

  task automatic finish_case();
    string summary;
    if (clock_fault) check(1'b0, "bench", "a clock edge was scheduled off its picosecond");
    if (first_failure == "") begin
      $display("RESULT PASS %s", case_name);
    end else begin
      summary = "";
      foreach (kind_trials[kind]) begin
        if (summary != "") summary = {summary, ", "};
        summary = {summary, $sformatf("%s in %0d", kind, kind_trials[kind])};
        if (key_name != "" && kind_keyed[kind])
          summary = {summary, (kind_low[kind] == kind_high[kind])
                                ? $sformatf(" (%s %s%s)", key_name, key_base, rel(kind_low[kind]))
                                : $sformatf(" (%s %s%s to %s%s)", key_name, key_base, rel(kind_low[kind]), key_base,
                                            rel(kind_high[kind]))};
      end
      $display("RESULT FAIL %s: %s; %0d of %0d trials failed: %s", case_name, first_failure, trials_failed,
               trials_run, summary);
    end
    $finish;
  endtask

  initial begin : run_limit
    #(RUN_LIMIT_NS);
    $display("RESULT FAIL %s: run limit of %.0f ns reached in %s", case_name, RUN_LIMIT_NS, trial_text);
    $finish;
  end

  // REGISTER PORT
  // One host process makes every access, so that its code exists once: reg_access hands it the
  // request and waits. The address, direction and data are set when the access starts and held
  // until the next one. The request rises at req_at (ps), or 1 ns after the next falling edge
  // when req_at is negative.
  logic        host_write;
  logic [5:0]  host_addr;
  logic [15:0] host_wdata;
  longint      host_req_at;
  logic [15:0] host_rdata;
  longint      host_ack;
  logic        host_busy = 1'b0;
  event        host_go;

  initial begin : register_host
    longint t;
    int     waited;
    forever begin
      @(host_go);
      reg_we = host_write;
      reg_addr = host_addr;
      reg_wdata = host_wdata;
      host_ack = -1;
      host_rdata = 'x;
      if (host_req_at < 0) begin
        @(negedge clk_core);
        t = clear_later(now_ps() + 1000);
      end else begin
        t = clear_later(host_req_at);
      end
      if (host_write && host_addr == ADDR_ARM && host_wdata[0]) begin
        arm_request_ps = t;
        arm_ack = -1;
      end
      if (t <= now_ps()) begin
        check(1'b0, "bench", $sformatf("register request planned at %.3f ns, already past", real'(t) / 1000.0));
      end else begin
        wait_until_ps(t);
        if (reg_ack !== 1'b0) begin
          check(1'b0, "register", $sformatf("reg_ack %b before reg_req rose for register %02h", reg_ack, host_addr));
        end else begin
          reg_req = 1'b1;
          waited = 0;
          while (reg_ack !== 1'b1 && waited <= REG_LIMIT) begin
            @(negedge clk_core);
            waited++;
          end
          if (reg_ack !== 1'b1) begin
            reg_req = 1'b0;
            check(1'b0, "register", $sformatf("no reg_ack within %0d core cycles of reg_req for register %02h",
                                              REG_LIMIT, host_addr));
          end else begin
            host_ack = core_edges;
            if (host_write && host_addr == ADDR_ARM && host_wdata[0]) arm_ack = core_edges;
            host_rdata = reg_rdata;
            reg_req = 1'b0;
            waited = 0;
            while (reg_ack !== 1'b0 && waited <= REG_LIMIT) begin
              @(negedge clk_core);
              waited++;
            end
            if (reg_ack !== 1'b0) begin
              check(1'b0, "register", $sformatf("reg_ack still high %0d core cycles after reg_req fell", REG_LIMIT));
              host_ack = -1;
            end
          end
        end
      end
      host_busy = 1'b0;
    end
  end

  task automatic reg_access(input logic write, input logic [5:0] addr, input logic [15:0] wdata,
                            input longint req_at, output logic [15:0] rdata, output longint ack_edge);
    host_write = write;
    host_addr = addr;
    host_wdata = wdata;
    host_req_at = req_at;
    host_busy = 1'b1;
    -> host_go;
    wait (host_busy == 1'b0);
    rdata = host_rdata;
    ack_edge = host_ack;
  endtask

  task automatic write_reg(input logic [5:0] addr, input logic [15:0] wdata, output longint ack_edge);
    logic [15:0] unused;
    reg_access(1'b1, addr, wdata, -1, unused, ack_edge);
  endtask

  task automatic read_status(output logic [15:0] status, output longint ack_edge);
    reg_access(1'b0, ADDR_STATUS, 16'h0000, -1, status, ack_edge);
  endtask

  // Reads STATUS and checks it; returns 0 when the read failed or differed
  task automatic expect_status(input logic [15:0] expected, input string kind, input string when,
                               output logic ok);
    logic [15:0] status;
    longint      ack;
    read_status(status, ack);
    ok = (ack >= 0) && (status == expected);
    if (ack >= 0)
      check(ok, kind, $sformatf("STATUS read %04h %s, expected %04h (read acknowledged on core edge %0d)",
                                status, when, expected, ack));
  endtask

  // RESET AND ARM

  task automatic full_reset();
    @(negedge clk_core);
    wait_until_ps(clear_later(now_ps() + 500));
    reg_req = 1'b0;
    hdr_valid = 1'b0;
    ref_valid = 1'b0;
    start_stream(0, 0, 1'b0);
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    repeat (4) @(negedge clk_core);
    wait_until_ps(clear_later(now_ps() + 500));
    rst_smp_n = 1'b1;
    repeat (3) @(negedge clk_core);
    wait_until_ps(clear_later(now_ps() + 500));
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_core);
  endtask

  // Waits for hdr_ready to rise after edge from, up to edge limit; returns the edge or -1
  task automatic wait_hdr_rise(input longint from, input longint limit, output longint found);
    found = first_after(hdr_rises, from);
    while (found < 0 && core_edges < limit) begin
      @(negedge clk_core);
      found = first_after(hdr_rises, from);
    end
  endtask

  task automatic wait_hdr_fall(input longint from, input longint limit, output longint found);
    found = first_after(hdr_falls, from);
    while (found < 0 && core_edges < limit) begin
      @(negedge clk_core);
      found = first_after(hdr_falls, from);
    end
  endtask

  // Reset, settings and ARM: the block armed and idle, STATUS 0000
  task automatic prepare_armed(output logic ok);
    longint ack;
    longint found;
    ok = 1'b0;
    full_reset();
    expect_status(16'h0005, "prepare", "after the core reset", ok);
    if (!ok) return;
    write_reg(ADDR_CONTROL, 16'h0001, ack);
    write_reg(ADDR_BURST_LENGTH, 16'h0010, ack);
    write_reg(ADDR_MU_FF, 16'h0020, ack);
    write_reg(ADDR_STATUS, ST_STICKY, ack);
    expect_status(16'h0001, "prepare", "after the settings", ok);
    if (!ok) return;
    write_reg(ADDR_ARM, 16'h0001, ack);
    ok = 1'b0;
    if (ack < 0) return;
    wait_hdr_rise(0, ack + ARM_LIMIT, found);
    check(found == ack + 1, "prepare", $sformatf("ARM after reset acknowledged on core edge %0d raised hdr_ready on core edge %0d",
                                                ack, found));
    if (found != ack + 1) return;
    arm_edge = found;
    expect_status(16'h0000, "prepare", "once armed", ok);
  endtask

  // Edges on which an ARM that waits for the halt of edge h takes effect, as a range: the
  // armed state falls on h, passes two clk_smp flops and the echo flop (the third sample edge
  // after h), then two clk_core flops, and the state changes on the edge after. An edge that
  // meets another exactly widens the range by one.
  function automatic longint round_trip_high(longint h);
    return core_after(smp_rise_ps(smp_after(core_rise_ps(h)) + 2)) + 2;
  endfunction

  function automatic longint round_trip_low(longint h);
    longint th;
    longint m;
    th = core_rise_ps(h);
    m = smp_after(th);
    if (smp_rise_ps(m - 1) == th) m = m - 1;
    return core_from(smp_rise_ps(m + 2)) + 2;
  endfunction

  // FIGURES
  longint fig[string];

  task automatic figure_range(string name, longint value);
    if (!fig.exists({name, ".n"})) begin
      fig[{name, ".n"}] = 0;
      fig[{name, ".lo"}] = value;
      fig[{name, ".hi"}] = value;
    end
    fig[{name, ".n"}]++;
    if (value < fig[{name, ".lo"}]) fig[{name, ".lo"}] = value;
    if (value > fig[{name, ".hi"}]) fig[{name, ".hi"}] = value;
  endtask

  function automatic string range_text(string name);
    if (!fig.exists({name, ".n"})) return "none";
    if (fig[{name, ".lo"}] == fig[{name, ".hi"}])
      return $sformatf("%0d (%0d trials)", fig[{name, ".lo"}], fig[{name, ".n"}]);
    return $sformatf("%0d to %0d (%0d trials)", fig[{name, ".lo"}], fig[{name, ".hi"}], fig[{name, ".n"}]);
  endfunction

  function automatic string rel_range_text(string base, string name);
    if (!fig.exists({name, ".n"})) return "none";
    if (fig[{name, ".lo"}] == fig[{name, ".hi"}])
      return $sformatf("%s%s (%0d trials)", base, rel(fig[{name, ".lo"}]), fig[{name, ".n"}]);
    return $sformatf("%s%s to %s%s (%0d trials)", base, rel(fig[{name, ".lo"}]), base, rel(fig[{name, ".hi"}]),
                     fig[{name, ".n"}]);
  endfunction

  // Edges from the rising clk_smp edge s that samples an overflowing pair to the halt edge h
  task automatic halt_figures(string fill, longint s, longint h);
    longint ts;
    ts = smp_rise_ps(s);
    figure_range({fill, ".core_to_halt"}, h - core_after(ts) + 1);
    figure_range({fill, ".smp_to_halt"}, smp_after(core_rise_ps(h)) - 1 - s);
    figure_range({fill, ".core_to_overflow"}, h + 1 - core_after(ts) + 1);
    figure_range({fill, ".smp_to_overflow"}, smp_after(core_rise_ps(h + 1)) - 1 - s);
  endtask

  // CASE 1: OVERFLOW AND ARM
  // Per ack edge relative to the halt: trials, outcome and arm edge
  logic   ack_seen[longint];                            // ack edges hit, whatever the outcome
  int     ack_trials[longint];
  int     ack_dropped[longint];
  int     ack_waited[longint];
  int     ack_direct[longint];
  longint ack_arm_low[longint];
  longint ack_arm_high[longint];
  // Swept STATUS reads after the second overflow, per ack edge relative to that halt
  int     read_halted[longint];
  int     read_clear[longint];
  int     read_overflow[longint];
  longint read_from_pair_low[longint];
  longint read_from_pair_high[longint];

  task automatic note_arm(longint key, longint arm_rel, int outcome);
    if (!ack_trials.exists(key)) begin
      ack_trials[key] = 0;
      ack_dropped[key] = 0;
      ack_waited[key] = 0;
      ack_direct[key] = 0;
      ack_arm_low[key] = arm_rel;
      ack_arm_high[key] = arm_rel;
    end
    ack_trials[key]++;
    if (outcome == 0) ack_dropped[key]++;
    else if (outcome == 1) ack_waited[key]++;
    else ack_direct[key]++;
    if (outcome != 0) begin
      if (arm_rel < ack_arm_low[key]) ack_arm_low[key] = arm_rel;
      if (arm_rel > ack_arm_high[key]) ack_arm_high[key] = arm_rel;
    end
  endtask

  task automatic note_read(longint key, logic [15:0] status, longint from_pair);
    if (!read_halted.exists(key)) begin
      read_halted[key] = 0;
      read_clear[key] = 0;
      read_overflow[key] = 0;
      read_from_pair_low[key] = from_pair;
      read_from_pair_high[key] = from_pair;
    end
    if (status[0]) read_halted[key]++;
    if (status[1]) read_overflow[key]++;
    if (status == 16'h0000) read_clear[key]++;
    if (from_pair < read_from_pair_low[key]) read_from_pair_low[key] = from_pair;
    if (from_pair > read_from_pair_high[key]) read_from_pair_high[key] = from_pair;
  endtask

  task automatic overflow_arm_trial(int index, real offset_ns);
    logic        ok;
    logic [15:0] status;
    longint      first;
    longint      s;
    longint      a;
    longint      h;
    longint      r_low;
    longint      r_high;
    longint      e;
    longint      e_low;
    longint      e_high;
    longint      a2;
    longint      f;
    longint      s2;
    longint      a3;
    longint      h2;
    longint      halt_pairs;

    begin_trial($sformatf("trial %0d (ARM reg_req %.3f ns after the edge sampling pair 261)", index, offset_ns));
    prepare_armed(ok);
    if (!ok) return;

    // FIRST FILL
    // Pair k is sampled on sample edge first + k - 1, from the fourth sample edge after the arm
    first = max2(smp_after(now_ps()) + 1, smp_after(core_rise_ps(arm_edge - 1)) + 3);
    s = first + RING_PAIRS;
    start_stream(first, RING_PAIRS + 1, 1'b1);
    reg_access(1'b1, ADDR_ARM, 16'h0001, smp_rise_ps(s) + ps_of(offset_ns), status, a);
    if (a < 0) return;

    // HALT
    wait_hdr_fall(arm_edge, core_after(smp_rise_ps(s)) + HALT_LIMIT, h);
    if (h < 0) begin
      read_status(status, a2);
      check(1'b0, "no_halt", $sformatf("no halt within %0d core cycles of pair 261 (sample edge %0d): hdr_ready high, STATUS %04h",
                                       HALT_LIMIT, s, status));
      return;
    end
    if (core_rise_ps(h) < smp_rise_ps(s)) begin
      check(1'b0, "early_halt", $sformatf("hdr_ready fell on core edge %0d, before sample edge %0d sampled pair 261",
                                          h, s));
      return;
    end
    set_key(a - h);
    ack_seen[a - h] = 1'b1;
    halt_figures("first", s, h);
    r_low = round_trip_low(h);
    r_high = round_trip_high(h);
    figure_range("round_trip", r_high - h);

    // ARM OUTCOME
    if (a - h <= -1) begin
      // Before the halt, or with its cause: the block stays halted
      wait_core_edge(max2(a, r_high) + ARM_LIMIT);
      e = first_after(hdr_rises, h);
      if (e >= 0) begin
        check(1'b0, "arm_kept", $sformatf("ARM acknowledged on core edge H%s (H = %0d) raised hdr_ready on H%s, although it came before the halt or with its cause",
                                          rel(a - h), h, rel(e - h)));
        return;
      end
      expect_status(ST_HALTED | ST_OVERFLOW, "status_halted", "after an ARM that came before the halt", ok);
      write_reg(ADDR_ARM, 16'h0001, a2);
      if (a2 < 0) return;
      wait_hdr_rise(h, a2 + ARM_LIMIT, e);
      if (e != a2 + 1) begin
        check(1'b0, "rearm", $sformatf("second ARM acknowledged on core edge H%s raised hdr_ready on %s",
                                       rel(a2 - h), pick(e < 0, "no edge", {"H", rel(e - h)})));
        if (e < 0) return;
      end
      note_arm(a - h, e - h, 0);
    end else begin
      e_low = max2(a + 1, r_low);
      e_high = max2(a + 1, r_high);
      wait_hdr_rise(h, e_high + ARM_LIMIT, e);
      if (e < 0) begin
        read_status(status, a2);
        check(1'b0, "arm_lost", $sformatf("ARM acknowledged on core edge H%s (H = %0d) never re-armed the block: hdr_ready low through H%s, STATUS %04h",
                                          rel(a - h), h, rel(core_edges - h), status));
        return;
      end
      if (e < e_low || e > e_high)
        check(1'b0, "arm_edge", $sformatf("ARM acknowledged on core edge H%s (H = %0d) raised hdr_ready on H%s, expected H%s once the halt has been seen on the clk_smp side (third sample edge after H, %.3f ns) and returned",
                                          rel(a - h), h, rel(e - h), rel(e_high - h),
                                          real'(smp_rise_ps(smp_after(core_rise_ps(h)) + 2)) / 1000.0));
      note_arm(a - h, e - h, (e > a + 1) ? 1 : 2);
      if (e > a + 1) figure_range("waited_arm", e - h);
      else figure_range("direct_ack", a - h);
      if (e == a + 1 && a + 1 < r_low) figure_range("early_direct", a - h);
    end
    // The pairs sent while halted, and none sampled after the arm edge
    wait_smp_edge(smp_after(core_rise_ps(e)) + 1);
    check(!stream_gap && stream_sent >= RING_PAIRS + 1, "bench",
          $sformatf("the first fill did not send 261 pairs on consecutive sample edges from %0d", first));
    halt_pairs = 0;
    foreach (extra_edges[i])
      if (smp_rise_ps(extra_edges[i]) > core_rise_ps(h) && smp_rise_ps(extra_edges[i]) < core_rise_ps(e)) halt_pairs++;
    if (trial_failures == 0 && extra_edges.size() != 0 && smp_rise_ps(extra_edges[extra_edges.size() - 1]) > core_rise_ps(e))
      check(1'b0, "bench", $sformatf("a pair of the halt was sampled on sample edge %0d, after the arm on core edge H%s",
                                     extra_edges[extra_edges.size() - 1], rel(e - h)));
    if (extra_edges.size() >= EXTRA_PAIRS) check(1'b0, "bench", "the pairs of the halt did not stop");
    figure_range("halt_pairs", halt_pairs);
    start_stream(0, 0, 1'b0);
    arm_edge = e;
    expect_status(ST_OVERFLOW, "status_armed", "once the ARM took effect", ok);
    write_reg(ADDR_STATUS, ST_OVERFLOW, a2);

    // SECOND FILL: 260 pairs fit, and the 261st overflows
    first = max2(smp_after(now_ps()) + 1, smp_after(core_rise_ps(e - 1)) + 3);
    start_stream(first, RING_PAIRS, 1'b0);
    wait_stream_sampled();
    wait_smp_edge(smp_edges + 2);
    repeat (8) @(negedge clk_core);
    f = first_after(hdr_falls, e);
    if (f >= 0) begin
      check(1'b0, "capacity", $sformatf("the re-armed ring halted on core edge %0d, with %0d of 260 pairs sampled: pairs sent during the halt (%0d) stayed in the ring",
                                        f, smp_after(core_rise_ps(f)) - first, halt_pairs));
      return;
    end
    expect_status(16'h0000, "capacity_status", "after 260 pairs into the re-armed ring", ok);
    s2 = smp_after(now_ps()) + 1;
    start_stream(s2, 1, 1'b0);
    reg_access(1'b0, ADDR_STATUS, 16'h0000, smp_rise_ps(s2) + ps_of((2.0 + 0.5 * real'(index % 13)) * period_ns),
               status, a3);
    wait_hdr_fall(e, core_after(smp_rise_ps(s2)) + HALT_LIMIT, h2);
    if (h2 < 0) begin
      read_status(status, a2);
      check(1'b0, "overflow_lost", $sformatf("pair 261 of the re-armed ring (sample edge %0d) did not halt the block: hdr_ready high through core edge %0d, STATUS %04h",
                                             s2, core_edges, status));
      return;
    end
    if (core_rise_ps(h2) < smp_rise_ps(s2)) begin
      check(1'b0, "early_halt", $sformatf("the re-armed ring halted on core edge %0d, before pair 261 was sampled", h2));
      return;
    end
    halt_figures("second", s2, h2);
    if (a3 >= 0) begin
      check((status & ~(ST_HALTED | ST_OVERFLOW)) == 16'h0000 && status[0] == (a3 >= h2 + 1), "status_edge",
            $sformatf("STATUS read acknowledged on core edge H%s of the second halt gave %04h", rel(a3 - h2), status));
      note_read(a3 - h2, status, a3 - core_after(smp_rise_ps(s2)) + 1);
    end
    wait_core_edge(h2 + 4);
    expect_status(ST_HALTED | ST_OVERFLOW, "overflow_status", "after pair 261 of the re-armed ring", ok);
  endtask

  task automatic case_overflow_arm();
    real    step_ns;
    real    from_ns;
    real    to_ns;
    int     steps;
    string  row;
    longint low;
    longint high;
    if (!$value$plusargs("step_ns=%f", step_ns)) step_ns = 1.0;
    key_name = "ack on";
    key_base = "H";
    // The halt comes about one sample period and three core cycles after pair 261 is sampled,
    // and reg_ack rises about 2.5 core cycles after reg_req: this covers ack edges from about
    // H-6 to H+35.
    from_ns = 25.0 - 6.0 * period_ns;
    to_ns = 25.0 + 36.0 * period_ns;
    steps = int'((to_ns - from_ns) / step_ns);
    for (int i = 0; i <= steps; i++) overflow_arm_trial(i, from_ns + real'(i) * step_ns);

    // Coverage: every ack edge from H-3 to H+20
    trial_keyed = 1'b0;
    trial_text = "sweep";
    for (longint k = -3; k <= 20; k++)
      check(ack_seen.exists(k), "coverage", $sformatf("no trial acknowledged its ARM on core edge H%s", rel(k)));

    // Figures
    $display("FIGURE overflow_arm: %0d trials, period %.4f ns, reg_req from %.3f to %.3f ns after the edge sampling pair 261 in steps of %.3f ns",
             trials_run, period_ns, from_ns, from_ns + real'(steps) * step_ns, step_ns);
    $display("FIGURE overflow_arm: pair 261 to halt, first fill: %s core edges, %s clk_smp edges",
             range_text("first.core_to_halt"), range_text("first.smp_to_halt"));
    $display("FIGURE overflow_arm: pair 261 to halt, second fill: %s core edges, %s clk_smp edges",
             range_text("second.core_to_halt"), range_text("second.smp_to_halt"));
    $display("FIGURE overflow_arm: pair 261 to the edge H+1 after the halt, second fill: %s core edges, %s clk_smp edges",
             range_text("second.core_to_overflow"), range_text("second.smp_to_overflow"));
    $display("FIGURE overflow_arm: pairs sent during the halt: %s", range_text("halt_pairs"));
    $display("FIGURE overflow_arm: round trip, expected arm edge of a waiting ARM: %s core edges after H",
             range_text("round_trip"));
    $display("FIGURE overflow_arm: waiting ARMs took effect on %s", rel_range_text("H", "waited_arm"));
    $display("FIGURE overflow_arm: ARMs that did not wait were acknowledged on %s", rel_range_text("H", "direct_ack"));
    if (fig.exists("early_direct.n"))
      $display("FIGURE overflow_arm: ARMs that took effect before the round trip: acknowledged on %s",
               rel_range_text("H", "early_direct"));
    foreach (ack_trials[k]) begin
      row = $sformatf("ack H%s: %0d trials", rel(k), ack_trials[k]);
      if (ack_dropped[k] != 0) row = {row, $sformatf(", %0d stayed halted", ack_dropped[k])};
      if (ack_waited[k] != 0) row = {row, $sformatf(", %0d waited", ack_waited[k])};
      if (ack_direct[k] != 0) row = {row, $sformatf(", %0d took effect on the next edge", ack_direct[k])};
      if (ack_waited[k] + ack_direct[k] != 0)
        row = {row, (ack_arm_low[k] == ack_arm_high[k]) ? $sformatf(", armed on H%s", rel(ack_arm_low[k]))
                                                             : $sformatf(", armed on H%s to H%s", rel(ack_arm_low[k]),
                                                                         rel(ack_arm_high[k]))};
      $display("FIGURE overflow_arm: %s", row);
    end
    foreach (read_halted[k]) begin
      low = read_from_pair_low[k];
      high = read_from_pair_high[k];
      $display("FIGURE overflow_arm: STATUS read acknowledged on H%s of the second halt (%0d to %0d core edges after pair 261): %0d read 0000, %0d HALTED, %0d OVERFLOW",
               rel(k), low, high, read_clear[k], read_halted[k], read_overflow[k]);
    end
    finish_case();
  endtask

  // CASE 2: ARM IN THE FIRST CYCLE AFTER A SAMPLE RESET
  // The pulse task lowers rst_smp_n at fall and raises it at rise (ps), and checks that the
  // readies drop at once while reg_ack does not.
  logic read_across = 1'b0;                             // a register access is held across the fall

  task automatic smp_pulse(input longint fall, input longint rise);
    logic ack_before;
    wait_until_ps(fall - 10);
    ack_before = reg_ack;
    wait_until_ps(fall);
    rst_smp_n = 1'b0;
    watch_start();
    wait_until_ps(fall + 10);
    check(hdr_ready === 1'b0 && ref_ready === 1'b0, "async_drop",
          $sformatf("hdr_ready %b ref_ready %b 10 ps after rst_smp_n fell at %.3f ns", hdr_ready, ref_ready,
                    real'(fall) / 1000.0));
    if (read_across)
      check(ack_before === 1'b1 && reg_ack === 1'b1, "reg_ack", $sformatf("reg_ack %b before and %b 10 ps after rst_smp_n fell at %.3f ns, with reg_req held high",
                                                                         ack_before, reg_ack, real'(fall) / 1000.0));
    wait_until_ps(rise);
    rst_smp_n = 1'b1;
  endtask

  // kind 0: reg_req delay_ns after the rise; kind 1: delay_ns clk_core periods after the fall;
  // kind 2: acknowledged on the second edge after the fall (with the halt cause); kind 3: on the
  // first (while still armed)
  task automatic first_cycle_arm_trial(int index, real width, real rise_phase_ns, real delay_ns, int kind);
    logic        ok;
    logic [15:0] status;
    longint      rise;
    longint      fall;
    longint      req;
    longint      f1;
    longint      r1;
    longint      a;
    longint      a2;
    longint      e;
    longint      expected;
    longint      first;
    longint      h2;
    string       plan;

    case (kind)
      0: plan = $sformatf("reg_req %.1f ns after the rise", delay_ns);
      1: plan = $sformatf("reg_req %.1f periods after the fall", delay_ns);
      2: plan = "ARM acknowledged on the second edge after the fall";
      default: plan = "ARM acknowledged on the first edge after the fall";
    endcase
    begin_trial($sformatf("trial %0d (rst_smp_n low %.2f periods, rising %.1f ns after a core edge, %s)", index,
                          width, rise_phase_ns, plan));
    prepare_armed(ok);
    if (!ok) return;

    rise = clear_later(core_rise_ps(core_after(now_ps()) + 16) + ps_of(rise_phase_ns));
    fall = clear_earlier(rise - ps_of(width * period_ns));
    f1 = core_after(fall);
    r1 = core_after(rise);
    case (kind)
      0: req = rise + ps_of(delay_ns);
      1: req = fall + ps_of(delay_ns * period_ns);
      2: req = core_rise_ps(f1 - 1) - ps_of(0.5 * period_ns);
      default: req = core_rise_ps(f1 - 2) - ps_of(0.5 * period_ns);
    endcase
    req = clear_later(req);
    if (kind == 0 && core_after(req) != r1) begin
      check(1'b0, "bench", "reg_req planned outside the core cycle of the rise");
      return;
    end
    fork
      smp_pulse(fall, rise);
      reg_access(1'b1, ADDR_ARM, 16'h0001, req, status, a);
    join
    if (a < 0) return;
    set_key(a - r1);

    // The halt is on f1 + 2. An ARM before it, or with its cause, is dropped.
    if (a <= f1 + 1) begin
      wait_core_edge(max2(a, r1 + 2) + ARM_LIMIT);
      e = first_after(hdr_rises, f1 - 1);
      if (e >= 0) begin
        check(1'b0, "arm_kept", $sformatf("ARM acknowledged on core edge %0d, before the halt on %0d, raised hdr_ready on %0d",
                                          a, f1 + 2, e));
        return;
      end
      expect_status(16'h0009, "status_halted", "after an ARM before the halt", ok);
      write_reg(ADDR_ARM, 16'h0001, a2);
      if (a2 < 0) return;
      a = a2;
      expected = a2 + 1;
    end else begin
      expected = max2(a + 1, r1 + 2);
    end

    // Pairs from the fourth sample edge after the acknowledge (after the edge before the arm)
    first = smp_after(core_rise_ps(expected - 1)) + 3;
    if (smp_rise_ps(first) - SMP_PERIOD_PS / 2 <= now_ps()) begin
      check(1'b0, "bench", "the first pair could not be planned on the fourth sample edge after the acknowledge");
      return;
    end
    start_stream(first, RING_PAIRS, 1'b0);
    wait_hdr_rise(f1 - 1, expected + ARM_LIMIT, e);
    if (e < 0) begin
      start_stream(0, 0, 1'b0);
      read_status(status, a2);
      check(1'b0, "arm_lost", $sformatf("ARM acknowledged on core edge r1%s (rst_smp_n rose before edge r1 = %0d) did not re-arm the block: hdr_ready low through r1%s, STATUS %04h",
                                        rel(a - r1), r1, rel(core_edges - r1), status));
      return;
    end
    check(e == expected, "arm_edge", $sformatf("ARM acknowledged on core edge r1%s raised hdr_ready on r1%s, expected r1%s",
                                               rel(a - r1), rel(e - r1), rel(expected - r1)));
    check(hdr_high_edge > e || hdr_high_edge < 0, "ready_early",
          $sformatf("hdr_ready high at core edge r1%s, after rst_smp_n fell and before the block re-armed on r1%s",
                    rel(hdr_high_edge - r1), rel(e - r1)));
    check(ref_high_edge < 0, "ready_early", $sformatf("ref_ready high at core edge r1%s with no burst", rel(ref_high_edge - r1)));
    if (kind == 0) figure_range("arm_after_ack", e - a);
    if (kind == 0) figure_range("arm_after_rise", e - r1);
    if (kind == 1) figure_range("held_arm_after_rise", e - r1);
    if (kind == 1) figure_range("held_ack_after_rise", a - r1);
    expect_status(16'h0008, "status_armed", "once re-armed", ok);

    wait_stream_sampled();
    wait_smp_edge(smp_edges + 2);
    repeat (8) @(negedge clk_core);
    h2 = first_after(hdr_falls, e);
    if (h2 >= 0) begin
      check(1'b0, "capacity", $sformatf("the re-armed ring halted on core edge %0d, before pair 260 was sampled", h2));
      return;
    end
    expect_status(16'h0008, "capacity_status", "after 260 pairs from the fourth sample edge after the acknowledge", ok);
    first = smp_after(now_ps()) + 1;
    start_stream(first, 1, 1'b0);
    wait_hdr_fall(e, core_after(smp_rise_ps(first)) + HALT_LIMIT, h2);
    if (h2 < 0) begin
      read_status(status, a2);
      check(1'b0, "ring_late", $sformatf("pair 261 did not overflow the ring (STATUS %04h): the ring missed pairs from the fourth sample edge after the acknowledge on r1%s",
                                         status, rel(a - r1)));
      return;
    end
    wait_core_edge(h2 + 4);
    expect_status(16'h000B, "overflow_status", "after pair 261", ok);
  endtask

  task automatic case_first_cycle_arm();
    real widths[7] = '{2.5, 3.5, 4.5, 5.5, 6.5, 7.5, 8.5};
    real phases[4] = '{0.3, 1.4, 2.5, 3.5};
    real delays[4] = '{1.0, 2.0, 3.0, 3.5};
    real held[4]   = '{0.4, 1.6, 3.2, 4.4};
    int  index;
    key_name = "ack on";
    key_base = "r1";
    index = 0;
    foreach (widths[w])
      foreach (phases[p])
        foreach (delays[d])
          if (widths[w] == 6.5 || d == p || d == 3 - p) begin
            first_cycle_arm_trial(index, widths[w], phases[p], delays[d], 0);
            index++;
          end
    foreach (held[k]) begin
      first_cycle_arm_trial(index, 6.5, phases[k], held[k], 1);
      first_cycle_arm_trial(index + 1, 8.5, phases[3 - k], held[k], 1);
      index += 2;
    end
    first_cycle_arm_trial(index, 6.5, phases[1], 0.0, 2);
    first_cycle_arm_trial(index + 1, 6.5, phases[2], 0.0, 3);
    $display("FIGURE first_cycle_arm: %0d trials, period %.4f ns", trials_run, period_ns);
    $display("FIGURE first_cycle_arm: ARM in the cycle of the rise took effect %s core edges after its acknowledge",
             range_text("arm_after_ack"));
    $display("FIGURE first_cycle_arm: that is, %s core edges after the first edge r1 after the rise",
             range_text("arm_after_rise"));
    $display("FIGURE first_cycle_arm: ARMs acknowledged on %s, while rst_smp_n was low or soon after, took effect on %s",
             rel_range_text("r1", "held_ack_after_rise"), rel_range_text("r1", "held_arm_after_rise"));
    finish_case();
  endtask

  // CASE 3: TRANSFERS ACROSS A SAMPLE RESET
  // variant 0: header offered to an armed, idle block; variant 1: reference offered in a
  // prologue. offer 0: 0.2 ns after the fall; 1 and 2: at the falling edges after the first and
  // second edges after the fall; 3: 0.3 ns after the rise; 4: at the first falling edge after it.
  task automatic first_cycle_transfer_trial(int index, int variant, real width, real fall_phase, int offer,
                                            int refs_before, logic across);
    logic        ok;
    logic [15:0] status;
    longint      fall;
    longint      rise;
    longint      offer_at;
    longint      f1;
    longint      r1;
    longint      a;
    longint      e;
    longint      take;
    longint      header;
    int          waited;
    string       offer_text;

    case (offer)
      0: offer_text = "0.2 ns after the fall";
      1: offer_text = "at the falling edge after f1";
      2: offer_text = "at the falling edge after f1+1";
      3: offer_text = "0.3 ns after the rise";
      default: offer_text = "at the first falling edge after the rise";
    endcase
    begin_trial($sformatf("trial %0d (%s, rst_smp_n low %.2f periods from %.2f of a period after a core edge, offered %s%s)",
                          index, pick(variant == 0, "header to an idle block", $sformatf("reference after %0d prologue references", refs_before)),
                          width, fall_phase, offer_text, pick(across, ", a STATUS read held across the fall", "")));
    prepare_armed(ok);
    if (!ok) return;

    if (variant == 1) begin
      // A burst in its prologue, paused with ref_ready high
      @(negedge clk_core);
      hdr_remote = 5'd7;
      hdr_valid = 1'b1;
      waited = 0;
      while (hdr_takes.size() == 0 && waited < TAKE_LIMIT) begin
        @(negedge clk_core);
        waited++;
      end
      hdr_valid = 1'b0;
      if (hdr_takes.size() == 0) begin
        check(1'b0, "prepare", "the prologue's header was not taken");
        return;
      end
      ref_sym = 3'd1;
      ref_valid = 1'b1;
      waited = 0;
      while (ref_takes.size() < refs_before && waited < 4 * TAKE_LIMIT) begin
        @(negedge clk_core);
        waited++;
      end
      ref_valid = 1'b0;
      repeat (2) @(negedge clk_core);
      if (ref_takes.size() != refs_before || ref_ready !== 1'b1) begin
        check(1'b0, "prepare", $sformatf("prologue: %0d of %0d references taken, ref_ready %b", ref_takes.size(),
                                         refs_before, ref_ready));
        return;
      end
    end

    fall = clear_earlier(core_rise_ps(core_after(now_ps()) + 10) + ps_of(fall_phase * period_ns));
    rise = clear_later(fall + ps_of(width * period_ns));
    f1 = core_after(fall);
    r1 = core_after(rise);
    case (offer)
      0: offer_at = fall + 200;
      1: offer_at = core_fall_ps(f1);
      2: offer_at = core_fall_ps(f1 + 1);
      3: offer_at = rise + 300;
      default: offer_at = core_fall_ps(core_fall_after(rise));
    endcase
    offer_at = clear_later(offer_at);
    if ((variant == 0 && hdr_ready !== 1'b1) || (variant == 1 && ref_ready !== 1'b1)) begin
      check(1'b0, "prepare", $sformatf("before the reset: hdr_ready %b ref_ready %b", hdr_ready, ref_ready));
      return;
    end
    read_across = across;
    fork
      smp_pulse(fall, rise);
      begin
        wait_until_ps(offer_at);
        if (variant == 0) begin
          hdr_remote = 5'd9;
          hdr_valid = 1'b1;
        end else begin
          ref_sym = 3'd5;
          ref_valid = 1'b1;
        end
      end
      if (across) begin
        // reg_ack rises before the fall and must stay high while reg_req is held
        reg_we = 1'b0;
        reg_addr = ADDR_STATUS;
        wait_until_ps(clear_later(fall - ps_of(6.0 * period_ns)));
        reg_req = 1'b1;
        wait_until_ps(clear_later(fall + ps_of(2.0 * period_ns)));
        check(reg_ack === 1'b1, "reg_ack", $sformatf("reg_ack %b two core periods after rst_smp_n fell, with reg_req held high",
                                                    reg_ack));
        reg_req = 1'b0;
        waited = 0;
        while (reg_ack !== 1'b0 && waited <= REG_LIMIT) begin
          @(negedge clk_core);
          waited++;
        end
        check(reg_ack === 1'b0, "reg_ack", "reg_ack did not fall after reg_req fell");
      end
    join
    read_across = 1'b0;
    wait_core_edge(max2(r1 + 2, f1 + 2) + 4);

    // Nothing taken, nothing ready, while halted
    take = (variant == 0) ? first_after(hdr_takes, f1 - 1) : first_after(ref_takes, f1 - 1);
    if (take >= 0)
      check(1'b0, "taken", $sformatf("%s taken on core edge f1%s (rst_smp_n fell before f1 = %0d and rose before f1%s), before the block re-armed",
                                     pick(variant == 0, "header", "reference"), rel(take - f1), f1, rel(r1 - f1)));
    if (variant == 0 && hdr_high_edge >= 0)
      check(1'b0, "ready_high", $sformatf("hdr_ready high at core edge f1%s, after rst_smp_n fell", rel(hdr_high_edge - f1)));
    if (variant == 1 && ref_high_edge >= 0)
      check(1'b0, "ready_high", $sformatf("ref_ready high at core edge f1%s, after rst_smp_n fell", rel(ref_high_edge - f1)));
    expect_status(16'h0009, "status_halted", "after the sample reset", ok);
    if (take >= 0) begin
      hdr_valid = 1'b0;
      ref_valid = 1'b0;
      return;
    end

    // Re-arm: the header waits for it; the reference waits for the next header
    write_reg(ADDR_ARM, 16'h0001, a);
    if (a < 0) return;
    wait_hdr_rise(f1 - 1, a + ARM_LIMIT, e);
    if (e != a + 1) begin
      check(1'b0, "arm_edge", $sformatf("ARM acknowledged on core edge f1%s raised hdr_ready on %s", rel(a - f1),
                                        pick(e < 0, "no edge", {"f1", rel(e - f1)})));
      if (e < 0) return;
    end
    if (variant == 0) begin
      waited = 0;
      take = first_after(hdr_takes, f1 - 1);
      while (take < 0 && waited < TAKE_LIMIT) begin
        @(negedge clk_core);
        waited++;
        take = first_after(hdr_takes, f1 - 1);
      end
      hdr_valid = 1'b0;
      check(take > e, "taken", $sformatf("held header taken on %s, the block re-armed on f1%s",
                                         pick(take < 0, "no edge", {"core edge f1", rel(take - f1)}), rel(e - f1)));
      check(hdr_high_edge > e, "ready_high", $sformatf("hdr_ready first high at core edge f1%s, the block re-armed on f1%s",
                                                       rel(hdr_high_edge - f1), rel(e - f1)));
      check(ref_high_edge < 0 || (take >= 0 && ref_high_edge > take), "ready_high",
            $sformatf("ref_ready high at core edge f1%s with no burst", rel(ref_high_edge - f1)));
      if (take > e) figure_range("header_after_arm", take - e);
    end else begin
      repeat (4) @(negedge clk_core);
      take = first_after(ref_takes, f1 - 1);
      check(take < 0 && ref_high_edge < 0, "taken", $sformatf("reference taken on %s, ref_ready first high on %s, with no burst after the re-arm",
                                                             pick(take < 0, "no edge", {"f1", rel(take - f1)}),
                                                             pick(ref_high_edge < 0, "no edge", {"f1", rel(ref_high_edge - f1)})));
      hdr_remote = 5'd11;
      hdr_valid = 1'b1;
      waited = 0;
      header = first_after(hdr_takes, e);
      while (header < 0 && waited < TAKE_LIMIT) begin
        @(negedge clk_core);
        waited++;
        header = first_after(hdr_takes, e);
      end
      hdr_valid = 1'b0;
      if (header < 0) begin
        check(1'b0, "header", "the header after the re-arm was not taken");
        ref_valid = 1'b0;
        return;
      end
      waited = 0;
      take = first_after(ref_takes, f1 - 1);
      while (take < 0 && waited < TAKE_LIMIT) begin
        @(negedge clk_core);
        waited++;
        take = first_after(ref_takes, f1 - 1);
      end
      ref_valid = 1'b0;
      check(take > header, "taken", $sformatf("held reference taken on %s, the new header on f1%s",
                                              pick(take < 0, "no edge", {"core edge f1", rel(take - f1)}), rel(header - f1)));
      check(ref_high_edge > header, "ready_high", $sformatf("ref_ready first high at core edge f1%s, the new header taken on f1%s",
                                                            rel(ref_high_edge - f1), rel(header - f1)));
      if (take > header) figure_range("reference_after_header", take - header);
    end
  endtask

  task automatic case_first_cycle_transfer();
    real widths[5] = '{2.0, 2.25, 2.5, 2.75, 3.0};
    real phases[4] = '{0.05, 0.3, 0.55, 0.8};
    int  refs[3]   = '{3, 12, 30};
    int  index;
    key_name = "";
    index = 0;
    for (int variant = 0; variant < 2; variant++)
      foreach (widths[w])
        foreach (phases[p])
          for (int offer = 0; offer < 5; offer++) begin
            first_cycle_transfer_trial(index, variant, widths[w], phases[p], offer, refs[index % 3],
                                       (variant == 0) && (index % 2 == 0));
            index++;
          end
    $display("FIGURE first_cycle_transfer: %0d trials, period %.4f ns", trials_run, period_ns);
    $display("FIGURE first_cycle_transfer: held header taken %s core edges after the re-arm edge",
             range_text("header_after_arm"));
    $display("FIGURE first_cycle_transfer: held reference taken %s core edges after the new header",
             range_text("reference_after_header"));
    finish_case();
  endtask

  // RUN
  // One process per case keeps each one's code apart
  initial begin : run
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    if (case_name != "overflow_arm" && case_name != "first_cycle_arm" && case_name != "first_cycle_transfer") begin
      $display("RESULT FAIL %s: unknown case, expected +case=overflow_arm, first_cycle_arm or first_cycle_transfer",
               case_name);
      $finish;
    end
  end

  initial begin : run_overflow_arm
    #1;
    if (case_name == "overflow_arm") case_overflow_arm();
  end

  initial begin : run_first_cycle_arm
    #1;
    if (case_name == "first_cycle_arm") case_first_cycle_arm();
  end

  initial begin : run_first_cycle_transfer
    #1;
    if (case_name == "first_cycle_transfer") case_first_cycle_transfer();
  end

endmodule
