// Self-checking testbench of rsf_fabric
module rsf_fabric_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rsf_pkg::*;
  import rsf_reference_pkg::*;
  import rsf_engine_pkg::*;
  import rsf_coprocessor_pkg::*;
  import rsf_checker_pkg::*;

  localparam int ENGINE_COUNT = 8;

  // Clock and reset
  real    period_ns = 0.84;
  logic   clk       = 1'b0;
  logic   rst_n     = 1'b0;
  longint cycle_count = 0;
  int     reset_cycles_left = 12;

  // Fabric ports
  logic         eng_req_valid  [ENGINE_COUNT];
  logic         eng_req_ready  [ENGINE_COUNT];
  logic [159:0] eng_req_data   [ENGINE_COUNT];
  logic         eng_rsp_valid  [ENGINE_COUNT];
  logic         eng_rsp_ready  [ENGINE_COUNT];
  logic [159:0] eng_rsp_data   [ENGINE_COUNT];
  logic         eng_wake_valid [ENGINE_COUNT];
  logic [5:0]   eng_wake_ctx   [ENGINE_COUNT];
  logic         cop_req_valid  [2];
  logic         cop_req_ready  [2];
  logic [159:0] cop_req_data   [2];
  logic         cop_rsp_valid  [2];
  logic         cop_rsp_ready  [2];
  logic [159:0] cop_rsp_data   [2];
  logic [255:0] desc_n_in;
  logic [255:0] desc_s_in;
  logic [255:0] desc_n_out;
  logic [255:0] desc_s_out;
  logic [19:0]  scan_out;

  rsf_fabric dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (20'd0),
    .scan_out        (scan_out),

    .eng0_req_valid  (eng_req_valid[0]),
    .eng0_req_ready  (eng_req_ready[0]),
    .eng0_req_data   (eng_req_data[0]),
    .eng0_rsp_valid  (eng_rsp_valid[0]),
    .eng0_rsp_ready  (eng_rsp_ready[0]),
    .eng0_rsp_data   (eng_rsp_data[0]),
    .eng0_wake_valid (eng_wake_valid[0]),
    .eng0_wake_ctx   (eng_wake_ctx[0]),

    .eng1_req_valid  (eng_req_valid[1]),
    .eng1_req_ready  (eng_req_ready[1]),
    .eng1_req_data   (eng_req_data[1]),
    .eng1_rsp_valid  (eng_rsp_valid[1]),
    .eng1_rsp_ready  (eng_rsp_ready[1]),
    .eng1_rsp_data   (eng_rsp_data[1]),
    .eng1_wake_valid (eng_wake_valid[1]),
    .eng1_wake_ctx   (eng_wake_ctx[1]),

    .eng2_req_valid  (eng_req_valid[2]),
    .eng2_req_ready  (eng_req_ready[2]),
    .eng2_req_data   (eng_req_data[2]),
    .eng2_rsp_valid  (eng_rsp_valid[2]),
    .eng2_rsp_ready  (eng_rsp_ready[2]),
    .eng2_rsp_data   (eng_rsp_data[2]),
    .eng2_wake_valid (eng_wake_valid[2]),
    .eng2_wake_ctx   (eng_wake_ctx[2]),

    .eng3_req_valid  (eng_req_valid[3]),
    .eng3_req_ready  (eng_req_ready[3]),
    .eng3_req_data   (eng_req_data[3]),
    .eng3_rsp_valid  (eng_rsp_valid[3]),
    .eng3_rsp_ready  (eng_rsp_ready[3]),
    .eng3_rsp_data   (eng_rsp_data[3]),
    .eng3_wake_valid (eng_wake_valid[3]),
    .eng3_wake_ctx   (eng_wake_ctx[3]),

    .eng4_req_valid  (eng_req_valid[4]),
    .eng4_req_ready  (eng_req_ready[4]),
    .eng4_req_data   (eng_req_data[4]),
    .eng4_rsp_valid  (eng_rsp_valid[4]),
    .eng4_rsp_ready  (eng_rsp_ready[4]),
    .eng4_rsp_data   (eng_rsp_data[4]),
    .eng4_wake_valid (eng_wake_valid[4]),
    .eng4_wake_ctx   (eng_wake_ctx[4]),

    .eng5_req_valid  (eng_req_valid[5]),
    .eng5_req_ready  (eng_req_ready[5]),
    .eng5_req_data   (eng_req_data[5]),
    .eng5_rsp_valid  (eng_rsp_valid[5]),
    .eng5_rsp_ready  (eng_rsp_ready[5]),
    .eng5_rsp_data   (eng_rsp_data[5]),
    .eng5_wake_valid (eng_wake_valid[5]),
    .eng5_wake_ctx   (eng_wake_ctx[5]),

    .eng6_req_valid  (eng_req_valid[6]),
    .eng6_req_ready  (eng_req_ready[6]),
    .eng6_req_data   (eng_req_data[6]),
    .eng6_rsp_valid  (eng_rsp_valid[6]),
    .eng6_rsp_ready  (eng_rsp_ready[6]),
    .eng6_rsp_data   (eng_rsp_data[6]),
    .eng6_wake_valid (eng_wake_valid[6]),
    .eng6_wake_ctx   (eng_wake_ctx[6]),

    .eng7_req_valid  (eng_req_valid[7]),
    .eng7_req_ready  (eng_req_ready[7]),
    .eng7_req_data   (eng_req_data[7]),
    .eng7_rsp_valid  (eng_rsp_valid[7]),
    .eng7_rsp_ready  (eng_rsp_ready[7]),
    .eng7_rsp_data   (eng_rsp_data[7]),
    .eng7_wake_valid (eng_wake_valid[7]),
    .eng7_wake_ctx   (eng_wake_ctx[7]),

    .cop_w_req_valid (cop_req_valid[WEST]),
    .cop_w_req_ready (cop_req_ready[WEST]),
    .cop_w_req_data  (cop_req_data[WEST]),
    .cop_w_rsp_valid (cop_rsp_valid[WEST]),
    .cop_w_rsp_ready (cop_rsp_ready[WEST]),
    .cop_w_rsp_data  (cop_rsp_data[WEST]),

    .cop_e_req_valid (cop_req_valid[EAST]),
    .cop_e_req_ready (cop_req_ready[EAST]),
    .cop_e_req_data  (cop_req_data[EAST]),
    .cop_e_rsp_valid (cop_rsp_valid[EAST]),
    .cop_e_rsp_ready (cop_rsp_ready[EAST]),
    .cop_e_rsp_data  (cop_rsp_data[EAST]),

    .desc_n_in       (desc_n_in),
    .desc_n_out      (desc_n_out),
    .desc_s_in       (desc_s_in),
    .desc_s_out      (desc_s_out)
  );

  // Bench state
  rsf_reference   model;
  rsf_checker     port_checker;
  rsf_engine      engine [ENGINE_COUNT];
  rsf_coprocessor coprocessor [2];
  ports_t         ports;
  event           sampled;
  string          test_name = "workload";
  int             seed = 1;
  longint         watchdog_cycles = 15000;
  longint         trace_from = -1;
  longint         trace_to   = -1;
  logic [15:0]    direction_table [ENGINE_COUNT];
  int             threshold_of [ENGINE_COUNT];
  bit             seen_ready [ENGINE_COUNT];

  function automatic logic [255:0] random_bus();
    logic [255:0] bus;
    for (int w = 0; w < 8; w++) bus[w*32 +: 32] = $urandom;
    return bus;
  endfunction

  function automatic string end_name(int side);
    return side == WEST ? "west" : "east";
  endfunction

  // Inputs for this cycle, computed at the previous sample point
  function automatic void drive_inputs();
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      eng_req_valid[i] = engine[i].req_valid;
      eng_req_data[i]  = engine[i].req_data;
      eng_rsp_ready[i] = engine[i].rsp_ready;
    end
    for (int e = 0; e < 2; e++) begin
      cop_req_ready[e] = coprocessor[e].req_ready;
      cop_rsp_valid[e] = coprocessor[e].rsp_valid;
      cop_rsp_data[e]  = coprocessor[e].rsp_data;
    end
    desc_n_in = random_bus();
    desc_s_in = random_bus();
    rst_n     = reset_cycles_left == 0;
    if (reset_cycles_left > 0) reset_cycles_left--;
  endfunction

  function automatic void sample_ports();
    ports.rst_n = rst_n;
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      ports.eng_req_valid[i]  = eng_req_valid[i];
      ports.eng_req_ready[i]  = eng_req_ready[i];
      ports.eng_req_data[i]   = eng_req_data[i];
      ports.eng_rsp_valid[i]  = eng_rsp_valid[i];
      ports.eng_rsp_ready[i]  = eng_rsp_ready[i];
      ports.eng_rsp_data[i]   = eng_rsp_data[i];
      ports.eng_wake_valid[i] = eng_wake_valid[i];
      ports.eng_wake_ctx[i]   = eng_wake_ctx[i];
    end
    for (int e = 0; e < 2; e++) begin
      ports.cop_req_valid[e] = cop_req_valid[e];
      ports.cop_req_ready[e] = cop_req_ready[e];
      ports.cop_req_data[e]  = cop_req_data[e];
      ports.cop_rsp_valid[e] = cop_rsp_valid[e];
      ports.cop_rsp_ready[e] = cop_rsp_ready[e];
      ports.cop_rsp_data[e]  = cop_rsp_data[e];
    end
    ports.desc_n_in  = desc_n_in;
    ports.desc_s_in  = desc_s_in;
    ports.desc_n_out = desc_n_out;
    ports.desc_s_out = desc_s_out;
  endfunction

  function automatic bit fired(logic valid, logic ready);
    return valid === 1'b1 && ready === 1'b1;
  endfunction

  function automatic void step_models();
    rsf_reference_pkg::cycle = cycle_count;
    port_checker.step(cycle_count, ports);

    if (port_checker.reset_began) begin
      for (int e = 0; e < 2; e++) coprocessor[e].restart_port();
      for (int i = 0; i < ENGINE_COUNT; i++) engine[i].abandon();
    end

    for (int e = 0; e < 2; e++) begin
      if (fired(ports.cop_req_valid[e], ports.cop_req_ready[e]))
        coprocessor[e].take_request(ports.cop_req_data[e], cycle_count + 1);
      coprocessor[e].step(cycle_count, fired(ports.cop_rsp_valid[e], ports.cop_rsp_ready[e]));
    end

    for (int i = 0; i < ENGINE_COUNT; i++) begin
      engine[i].step(cycle_count, fired(ports.eng_req_valid[i], ports.eng_req_ready[i]),
                     ports.eng_rsp_valid[i] === 1'b1, ports.eng_rsp_data[i],
                     fired(ports.eng_rsp_valid[i], ports.eng_rsp_ready[i]));
      if (ports.eng_req_ready[i] === 1'b1) seen_ready[i] = 1;
    end
  endfunction

  task automatic finish_run();
    if (error_count == 0) model.final_check();
    for (int i = 0; i < ENGINE_COUNT; i++)
      $display("station %s: %0d accepted, %0d errors returned, %0d responses, %0d wakes, at most %0d outstanding",
               station_name(i), model.accepted_count[i], model.error_returned[i],
               model.responses_count[i], model.wake_count[i], model.most_outstanding[i]);
    $display("coprocessors: west took %0d, east took %0d; stale or foreign responses sent: west %0d (%0d while enabled), east %0d (%0d while enabled)",
             coprocessor[WEST].taken, coprocessor[EAST].taken, model.stale_count[WEST],
             model.stale_enabled_count[WEST], model.stale_count[EAST], model.stale_enabled_count[EAST]);
    $display("FIGURE cycles %0d", cycle_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  // Cycle loop: drive at the falling edge, sample a quarter period later
  initial begin : cycle_loop
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($urandom(seed));

    model   = new();
    port_checker = new(model);
    port_checker.trace_from = trace_from;
    port_checker.trace_to   = trace_to;
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      engine[i]          = new(i, model);
      direction_table[i] = 16'h0001;
      threshold_of[i]    = -1;
    end
    coprocessor[WEST] = new(WEST);
    coprocessor[EAST] = new(EAST);
    drive_inputs();

    forever begin
      @(negedge clk);
      cycle_count++;
      drive_inputs();
      #(period_ns / 4.0);
      sample_ports();
      step_models();
      if (error_count > error_print_limit) begin
        $display("stopping after %0d errors", error_count);
        finish_run();
      end
      if (cycle_count > watchdog_cycles) begin
        report_error($sformatf("watchdog: test %s still running at cycle %0d", test_name, watchdog_cycles));
        finish_run();
      end
      ->sampled;
    end
  end

  initial begin : clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Test steps run just after a sample point and take effect at the next one
  task automatic wait_cycles(int count);
    repeat (count) @(sampled);
  endtask

  task automatic wait_cycle_modulo(int modulus, int remainder);
    do @(sampled); while (cycle_count % modulus != remainder);
  endtask

  task automatic quiet_engines();
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      engine[i].period          = 0;
      engine[i].illegal_percent = 0;
      engine[i].due             = 0;
    end
  endtask

  task automatic default_agents();
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      engine[i].period            = 0;
      engine[i].phase             = i % 4;
      engine[i].limit             = USABLE_TAGS;
      engine[i].tag_first         = 0;
      engine[i].tag_count         = USABLE_TAGS;
      engine[i].route             = ALTERNATE;
      engine[i].context_first     = 0;
      engine[i].context_span      = CTX_N;
      engine[i].illegal_percent   = 0;
      engine[i].budget            = -1;
      engine[i].rsp_ready_percent = 100;
      engine[i].rsp_hold_until    = 0;
    end
    for (int e = 0; e < 2; e++) begin
      coprocessor[e].ready_percent = 100;
      coprocessor[e].ready_period  = 1;
      coprocessor[e].stall_from    = NEVER;
      coprocessor[e].stall_until   = 0;
      coprocessor[e].latency_min   = 8;
      coprocessor[e].latency_max   = 8;
      coprocessor[e].oldest_first  = 0;
      coprocessor[e].hold_node     = -1;
    end
  endtask

  task automatic send_config(int ring, int hop, settings_t settings);
    coprocessor[WEST].priority_packets.push_back(config_packet(ring, hop, settings));
  endtask

  task automatic wait_config_sent();
    int waited = 0;
    while (coprocessor[WEST].priority_packets.size() != 0 ||
           (coprocessor[WEST].presenting && !coprocessor[WEST].presenting_work)) begin
      wait_cycles(1);
      if (++waited > 2000) begin
        report_error("configuration packets were not accepted at cop_w_rsp");
        return;
      end
    end
  endtask

  function automatic settings_t station_settings(int station, int generation, int threshold);
    settings_t settings  = '{default: '0};
    settings.write_position  = 1;
    settings.position        = station_node(station);
    settings.generation      = 2'(generation);
    settings.write_threshold = 1;
    settings.threshold       = 8'(threshold);
    settings.write_direction = 1;
    settings.direction       = direction_table[station];
    return settings;
  endfunction

  function automatic settings_t enable_settings();
    settings_t settings = '{default: '0};
    settings.write_enable = 1;
    settings.enable       = 1;
    return settings;
  endfunction

  task automatic configure_stations(int generation, int threshold);
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      seen_ready[i] = 0;
      send_config(station_ring(i), station_hop(i),
                  station_settings(i, generation, threshold_of[i] >= 0 ? threshold_of[i] : threshold));
    end
  endtask

  task automatic wait_stations_ready();
    int waited = 0;
    bit all_ready;
    do begin
      wait_cycles(1);
      all_ready = 1;
      for (int i = 0; i < ENGINE_COUNT; i++) all_ready &= seen_ready[i];
      if (++waited > 1000) begin
        for (int i = 0; i < ENGINE_COUNT; i++)
          if (!seen_ready[i]) report_error($sformatf("%s never raised eng_req_ready after its configuration",
                                                     station_name(i)));
        return;
      end
    end while (!all_ready);
  endtask

  task automatic enable_ends(int east_ring);
    send_config(0, 0, enable_settings());
    send_config(east_ring, 5, enable_settings());
    wait_config_sent();
  endtask

  // Software order: stations first, then both end stations
  task automatic configure(int generation, int threshold = 40, int enable_gap = 0, int east_ring = 0);
    configure_stations(generation, threshold);
    wait_stations_ready();
    wait_cycles(enable_gap);
    enable_ends(east_ring);
  endtask

  function automatic bit fabric_idle();
    bit busy = !model.idle();
    for (int i = 0; i < ENGINE_COUNT; i++) busy |= engine[i].busy() || engine[i].due != 0;
    for (int e = 0; e < 2; e++) busy |= coprocessor[e].pending() != 0;
    return !busy;
  endfunction

  task automatic drain(int limit_cycles = 3000, int settle_cycles = WAKE_BOUND + 8);
    int waited = 0;
    quiet_engines();
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      engine[i].rsp_ready_percent = 100;
      engine[i].rsp_hold_until    = 0;
    end
    for (int e = 0; e < 2; e++) begin
      coprocessor[e].ready_percent = 100;
      coprocessor[e].ready_period  = 1;
      coprocessor[e].stall_until   = 0;
      coprocessor[e].hold_until    = 0;
    end
    forever begin
      if (fabric_idle()) break;
      wait_cycles(1);
      if (++waited > limit_cycles) begin
        report_error($sformatf("fabric not drained %0d cycles after the engines stopped", limit_cycles));
        return;
      end
    end
    wait_cycles(settle_cycles);
  endtask

  task automatic start_reset(int cycles);
    reset_cycles_left = cycles;
  endtask

  // Reset, with the stations' configuration already waiting at cop_w_rsp; it must
  // transfer at the first edge after reset ends
  task automatic reset_and_configure(int cycles, int generation, int threshold = 40, int enable_gap = 0,
                                     int east_ring = 0);
    longint ended = port_checker.reset_end;
    for (int i = 0; i < ENGINE_COUNT; i++)
      coprocessor[WEST].after_reset_packets.push_back(
        config_packet(station_ring(i), station_hop(i), station_settings(i, generation, threshold)));
    start_reset(cycles);
    while (port_checker.reset_end == ended) wait_cycles(1);
    for (int i = 0; i < ENGINE_COUNT; i++) seen_ready[i] = 0;
    wait_stations_ready();
    if (port_checker.first_config_after_reset != port_checker.reset_end + 1)
      report_error($sformatf("first cop_w_rsp transfer after reset at edge %0d, expected edge %0d",
                             port_checker.first_config_after_reset, port_checker.reset_end + 1));
    wait_cycles(enable_gap);
    enable_ends(east_ring);
  endtask

  task automatic traffic_window(int cycles, output longint requests, output longint responses);
    longint requests_start  = port_checker.requests_total;
    longint responses_start = port_checker.responses_total;
    wait_cycles(cycles);
    requests  = port_checker.requests_total - requests_start;
    responses = port_checker.responses_total - responses_start;
  endtask

  // Workload: every cluster one request in four cycles, alternating ends. A pattern gives each
  // cluster's cycle of the four and the end of its first request, the coprocessors' latency, the
  // generation, and where the first offers fall in the fairness pointer's period after reset.
  // After earlier traffic from the same reset a pattern starts later by a multiple of the
  // pointer period, which keeps every phase count and beat where the pattern has them from reset.
  localparam int POINTER_PERIOD = 40;

  // Earlier traffic, in cycles after reset: offers every four cycles from `offers_from` to `offers_to`,
  // with one coprocessor's cop_req_ready low for `stall_cycles` from `stall_from`
  typedef struct {
    bit         active;
    int         offset [ENGINE_COUNT];
    logic [3:0] first [ENGINE_COUNT];
    int         latency;
    int         offers_from;
    int         offers_to;
    int         stall_side;
    int         stall_from;
    int         stall_cycles;
    bit         drain;
  } earlier_t;

  // A pattern is counted over `parts` windows in a row, each judged alone and all together
  typedef struct {
    string      name;
    int         offset [ENGINE_COUNT];
    logic [3:0] first [ENGINE_COUNT];
    int         latency;
    int         start;
    int         generation;
    int         parts;
    int         shift;
    earlier_t   earlier;
  } pattern_t;

  typedef struct {
    longint owed [ENGINE_COUNT];
    int     outstanding [ENGINE_COUNT];
    int     answers [2];
  } backlog_t;

  // Transfers so far and the backlogs, at a window's edge
  typedef struct {
    longint   delivered;
    longint   responses;
    longint   accepted;
    longint   idle [2];
    longint   blocked [2];
    backlog_t backlog;
  } tally_t;

  function automatic string clusters_text(string prefix, int offset [ENGINE_COUNT],
                                          logic [3:0] first [ENGINE_COUNT]);
    string offsets = "";
    string firsts  = "";
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      offsets = {offsets, $sformatf("%0d", offset[i])};
      firsts  = {firsts, first[i] == NODE_EAST ? "E" : "W"};
    end
    return $sformatf("+%soffsets=%s +%sfirsts=%s", prefix, offsets, prefix, firsts);
  endfunction

  function automatic string replay_text(pattern_t pattern, int offer_period, int warm_up, int window);
    earlier_t earlier = pattern.earlier;
    string    text;
    text = $sformatf("%s +latency=%0d +start=%0d +generation=%0d +warm_up=%0d +window=%0d",
                     clusters_text("", pattern.offset, pattern.first), pattern.latency, pattern.start,
                     pattern.generation, warm_up, window);
    if (offer_period != 4) text = {text, $sformatf(" +offer_period=%0d", offer_period)};
    if (pattern.parts != 1) text = {text, $sformatf(" +parts=%0d", pattern.parts)};
    if (pattern.shift != 0) text = {text, $sformatf(" +shift=%0d", pattern.shift)};
    if (earlier.active)
      text = {text, $sformatf(" %s +early_latency=%0d +early_from=%0d +early_to=%0d +stall_end=%s +stall_from=%0d +stall_cycles=%0d +early_drain=%0d",
                              clusters_text("early_", earlier.offset, earlier.first), earlier.latency,
                              earlier.offers_from, earlier.offers_to, earlier.stall_side == EAST ? "E" : "W",
                              earlier.stall_from, earlier.stall_cycles, earlier.drain)};
    return text;
  endfunction

  function automatic bit parse_clusters(string offsets, string firsts, output int offset [ENGINE_COUNT],
                                        output logic [3:0] first [ENGINE_COUNT]);
    bit good = offsets.len() == ENGINE_COUNT && firsts.len() == ENGINE_COUNT;
    for (int i = 0; good && i < ENGINE_COUNT; i++) begin
      byte digit  = offsets[i];
      byte letter = firsts[i];
      good &= digit >= "0" && digit <= "3" && (letter == "E" || letter == "W");
      offset[i] = digit - "0";
      first[i]  = letter == "E" ? NODE_EAST : NODE_WEST;
    end
    return good;
  endfunction

  // A pattern from the command line; all of it but the generation, parts and shift must be given,
  // and earlier traffic, if any, in full
  function automatic bit replay_pattern(output pattern_t pattern, output bit given);
    string    offsets       = "";
    string    firsts        = "";
    string    early_offsets = "";
    string    early_firsts  = "";
    string    stall_end     = "";
    int       early_drain   = -1;
    earlier_t earlier;
    int       found;
    int       early_found;
    bit       good;

    pattern.name       = "replay";
    pattern.latency    = -1;
    pattern.start      = -1;
    pattern.generation = 1;
    pattern.parts      = 1;
    pattern.shift      = 0;
    found = $value$plusargs("offsets=%s", offsets) + $value$plusargs("firsts=%s", firsts) +
            $value$plusargs("latency=%d", pattern.latency) + $value$plusargs("start=%d", pattern.start);
    void'($value$plusargs("generation=%d", pattern.generation));

    earlier.active       = 0;
    earlier.latency      = -1;
    earlier.offers_from  = -1;
    earlier.offers_to    = -1;
    earlier.stall_from   = -1;
    earlier.stall_cycles = -1;
    early_found = $value$plusargs("early_offsets=%s", early_offsets) +
                  $value$plusargs("early_firsts=%s", early_firsts) +
                  $value$plusargs("early_latency=%d", earlier.latency) +
                  $value$plusargs("early_from=%d", earlier.offers_from) +
                  $value$plusargs("early_to=%d", earlier.offers_to) +
                  $value$plusargs("stall_end=%s", stall_end) +
                  $value$plusargs("stall_from=%d", earlier.stall_from) +
                  $value$plusargs("stall_cycles=%d", earlier.stall_cycles) +
                  $value$plusargs("early_drain=%d", early_drain);
    pattern.earlier = earlier;
    given = found != 0 || early_found != 0 || $test$plusargs("parts=") || $test$plusargs("shift=");
    if (!given) return 1;

    void'($value$plusargs("parts=%d", pattern.parts));
    void'($value$plusargs("shift=%d", pattern.shift));
    good = found == 4 && parse_clusters(offsets, firsts, pattern.offset, pattern.first) &&
           pattern.latency >= 0 && pattern.start >= 0 && pattern.start < POINTER_PERIOD &&
           pattern.generation >= 0 && pattern.generation <= 3 && pattern.parts >= 1 &&
           pattern.shift >= 0 && pattern.shift % POINTER_PERIOD == 0;
    if (!good) begin
      report_error($sformatf("workload replay needs +offsets (8 digits 0 to 3), +firsts (8 letters E or W), +latency and +start (0 to %0d), and +generation (0 to 3), +parts (1 or more) and +shift (a multiple of %0d) if given, got \"%s\", \"%s\", %0d, %0d, %0d, %0d and %0d",
                             POINTER_PERIOD - 1, POINTER_PERIOD, offsets, firsts, pattern.latency, pattern.start,
                             pattern.generation, pattern.parts, pattern.shift));
      return 0;
    end
    if (early_found == 0) return 1;

    // The earlier offers must end before the pattern's are set up
    earlier.active     = 1;
    earlier.stall_side = stall_end == "E" ? EAST : WEST;
    earlier.drain      = early_drain == 1;
    good = early_found == 9 && parse_clusters(early_offsets, early_firsts, earlier.offset, earlier.first) &&
           earlier.latency >= 0 && earlier.offers_from >= 0 && earlier.offers_to >= earlier.offers_from &&
           (stall_end == "E" || stall_end == "W") && earlier.stall_from >= 0 && earlier.stall_cycles >= 0 &&
           (early_drain == 0 || early_drain == 1) &&
           POINTER_PERIOD + pattern.start + pattern.shift >= earlier.offers_to + 2;
    if (!good)
      report_error($sformatf("earlier traffic needs +early_offsets, +early_firsts, +early_latency, +early_from, +early_to (at least +early_from and at most 2 cycles before the pattern's first offer), +stall_end (E or W), +stall_from, +stall_cycles and +early_drain (0 or 1), got \"%s\", \"%s\", %0d, %0d, %0d, \"%s\", %0d, %0d and %0d",
                             early_offsets, early_firsts, earlier.latency, earlier.offers_from, earlier.offers_to,
                             stall_end, earlier.stall_from, earlier.stall_cycles, early_drain));
    pattern.earlier = earlier;
    return good;
  endfunction

  function automatic backlog_t backlog_now();
    backlog_t now;
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      now.owed[i]        = engine[i].owed();
      now.outstanding[i] = model.outstanding(i);
    end
    for (int e = 0; e < 2; e++) now.answers[e] = coprocessor[e].answers_waiting(cycle_count + 1);
    return now;
  endfunction

  function automatic string backlog_text(backlog_t now);
    longint owed = 0;
    int     outstanding = 0;
    foreach (now.owed[i]) if (now.owed[i] > owed) owed = now.owed[i];
    foreach (now.outstanding[i]) if (now.outstanding[i] > outstanding) outstanding = now.outstanding[i];
    return $sformatf("engine owed %0d, station outstanding %0d, answers waiting %0d/%0d", owed, outstanding,
                     now.answers[WEST], now.answers[EAST]);
  endfunction

  // A backlog fails the pattern when it ends the window above its bound or more than its slack
  // above its start: one packet for offers and answers, four requests for a station's outstanding
  // count, whose responses may come back unevenly. The bounds are left out for a pattern that
  // started before earlier traffic had drained: the clusters offer exactly what the coprocessors
  // can take, so a backlog carried in stays for good and only its growth is judged.
  function automatic string backlog_growth(backlog_t at_start, backlog_t at_end, bit bounded = 1);
    localparam int OWED_BOUND        = 2;
    localparam int OUTSTANDING_BOUND = 24;
    localparam int OUTSTANDING_SLACK = 4;
    localparam int ANSWERS_BOUND     = 2;
    string grown = "";
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      if ((bounded && at_end.owed[i] > OWED_BOUND) || at_end.owed[i] > at_start.owed[i] + 1)
        grown = {grown, $sformatf(", %s owes %0d offers (%0d at the start)", station_name(i), at_end.owed[i],
                                  at_start.owed[i])};
      if ((bounded && at_end.outstanding[i] > OUTSTANDING_BOUND) ||
          at_end.outstanding[i] > at_start.outstanding[i] + OUTSTANDING_SLACK)
        grown = {grown, $sformatf(", %s has %0d outstanding (%0d at the start)", station_name(i),
                                  at_end.outstanding[i], at_start.outstanding[i])};
    end
    for (int e = 0; e < 2; e++)
      if ((bounded && at_end.answers[e] > ANSWERS_BOUND) || at_end.answers[e] > at_start.answers[e] + 1)
        grown = {grown, $sformatf(", %s coprocessor holds %0d answers (%0d at the start)", end_name(e),
                                  at_end.answers[e], at_start.answers[e])};
    return grown;
  endfunction

  function automatic tally_t tally_now();
    tally_t now;
    now.delivered = port_checker.delivered_total;
    now.responses = port_checker.responses_total;
    now.accepted  = port_checker.requests_total;
    for (int e = 0; e < 2; e++) begin
      now.idle[e]    = port_checker.request_port_idle[e];
      now.blocked[e] = port_checker.response_port_blocked[e];
    end
    now.backlog = backlog_now();
    return now;
  endfunction

  // One window's line and its own verdict. A whole window also fails when one of its parts does,
  // which has already reported its error.
  function automatic bit judge_window(int number, string name, string part, bit bounded, tally_t at_start,
                                      tally_t at_end, int cycles, longint first_cycle, string replay,
                                      int parts_failed, output real requests_per_cycle,
                                      output real responses_per_cycle);
    // Packets in flight at the window's edges, which either count may miss
    localparam int IN_FLIGHT = 8;
    longint requests  = at_end.delivered - at_start.delivered;
    longint responses = at_end.responses - at_start.responses;
    longint accepted  = at_end.accepted - at_start.accepted;
    longint least     = 2 * cycles - IN_FLIGHT;
    string  grown     = backlog_growth(at_start.backlog, at_end.backlog, bounded);
    bit     met       = requests >= least && responses >= least && accepted >= least && grown == "";

    requests_per_cycle  = real'(requests) / cycles;
    responses_per_cycle = real'(responses) / cycles;
    $display("workload pattern %0d%s %s: %0d requests (%0.4f a cycle), %0d responses (%0.4f a cycle) in cycles %0d to %0d after reset; %0d accepted at eng_req; cop_req idle %0d/%0d, cop_rsp held off %0d/%0d cycles; %s at the start, %s at the end%s",
             number, part, met && parts_failed == 0 ? "PASS" : "FAIL", requests, requests_per_cycle, responses,
             responses_per_cycle, first_cycle, first_cycle + cycles - 1, accepted,
             at_end.idle[WEST] - at_start.idle[WEST], at_end.idle[EAST] - at_start.idle[EAST],
             at_end.blocked[WEST] - at_start.blocked[WEST], at_end.blocked[EAST] - at_start.blocked[EAST],
             backlog_text(at_start.backlog), backlog_text(at_end.backlog), replay == "" ? "" : {"; replay ", replay});
    if (!met)
      report_error($sformatf("workload pattern %0d%s (%s) misses the throughput rule: %0d requests at eng_req, %0d at cop_req and %0d responses in %0d cycles, at least %0d each%s",
                             number, part, name, accepted, requests, responses, cycles, least, grown));
    return met;
  endfunction

  // Earlier traffic between the configuration and the pattern. With `drain` the fabric must be
  // empty when the pattern's offers are set up; without it they may meet its last packets.
  task automatic earlier_traffic(int number, earlier_t earlier, longint cycle_zero, longint first_offer);
    longint stall_first = cycle_zero + earlier.stall_from;
    longint stall_end   = stall_first + earlier.stall_cycles;
    longint settled     = cycle_zero + earlier.offers_to;
    longint drained     = -1;

    for (int e = 0; e < 2; e++) begin
      coprocessor[e].latency_min = earlier.latency;
      coprocessor[e].latency_max = earlier.latency;
    end
    coprocessor[earlier.stall_side].stall_from  = stall_first;
    coprocessor[earlier.stall_side].stall_until = stall_end;

    wait_cycles(int'(cycle_zero + earlier.offers_from - 2 - cycle_count));
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      engine[i].phase  = int'((cycle_zero + earlier.offers_from + earlier.offset[i]) % 4);
      engine[i].missed = 0;
      engine[i].start_toward(earlier.first[i]);
      engine[i].period = 4;
    end

    // Offers fall due up to cycle `offers_to`; owed ones are still sent
    wait_cycles(int'(cycle_zero + earlier.offers_to - 1 - cycle_count));
    for (int i = 0; i < ENGINE_COUNT; i++) engine[i].period = 0;

    if (stall_end > settled) settled = stall_end;
    while (cycle_count < first_offer - 2) begin
      wait_cycles(1);
      if (drained < 0 && cycle_count >= settled && fabric_idle()) drained = cycle_count;
    end
    $display("workload pattern %0d: earlier traffic offered in cycles %0d to %0d, cop_%s_req_ready low in cycles %0d to %0d, %s",
             number, earlier.offers_from, earlier.offers_to, earlier.stall_side == EAST ? "e" : "w",
             earlier.stall_from, earlier.stall_from + earlier.stall_cycles - 1,
             drained < 0 ? "still in the fabric when the pattern starts"
                         : $sformatf("fabric empty from cycle %0d", drained + 1 - cycle_zero));
    if (earlier.drain && drained < 0)
      report_error($sformatf("workload pattern %0d: earlier traffic still in the fabric in cycle %0d, when the pattern's offers are set up",
                             number, first_offer - 2 - cycle_zero));
  endtask

  task automatic workload_pattern(int number, pattern_t pattern, int offer_period, int warm_up, int window,
                                  output longint window_first, output real requests_per_cycle,
                                  output real responses_per_cycle);
    // The enable packet for the east end crosses ten lane registers after its transfer, and the
    // rings must be idle before the first offers
    localparam int ENABLE_TRAVEL = 16;
    string    replay = replay_text(pattern, offer_period, warm_up, window);
    longint   cycle_zero;
    longint   first_offer;
    longint   first_traffic;
    bit       bounded = !pattern.earlier.active || pattern.earlier.drain;
    tally_t   edges [$];
    int       parts_failed = 0;
    real      part_requests;
    real      part_responses;

    requests_per_cycle  = 0.0;
    responses_per_cycle = 0.0;
    window_first        = 0;

    // The watchdog moves with each pattern, so a pattern that hangs still ends the run
    watchdog_cycles = cycle_count + 3 * POINTER_PERIOD + pattern.shift + warm_up + pattern.parts * window +
                      8000;
    default_agents();
    for (int e = 0; e < 2; e++) begin
      coprocessor[e].latency_min  = pattern.latency;
      coprocessor[e].latency_max  = pattern.latency;
      coprocessor[e].oldest_first = 1;
      // A failed drain leaves answers that would come back under the same generation
      coprocessor[e].work.delete();
    end
    $display("workload pattern %0d, %s: %s", number, pattern.name, replay);

    // Own reset and configuration; cycle 0 is the first after reset, with the end stations at phase 0
    reset_and_configure(12, pattern.generation);
    cycle_zero    = port_checker.reset_end;
    first_offer   = cycle_zero + POINTER_PERIOD + pattern.start + pattern.shift;
    first_traffic = pattern.earlier.active ? cycle_zero + pattern.earlier.offers_from : first_offer;
    if (cycle_count + ENABLE_TRAVEL > first_traffic - 2) begin
      report_error($sformatf("workload pattern %0d: configuration ended in cycle %0d after reset, too late for first offers in cycle %0d",
                             number, cycle_count - cycle_zero, first_traffic - cycle_zero));
      return;
    end
    if (pattern.earlier.active) earlier_traffic(number, pattern.earlier, cycle_zero, first_offer);

    // An offer set up after the sample of cycle c is on the port in cycle c + 2
    wait_cycles(int'(first_offer - 2 - cycle_count));
    for (int e = 0; e < 2; e++) begin
      coprocessor[e].latency_min = pattern.latency;
      coprocessor[e].latency_max = pattern.latency;
    end
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      engine[i].phase  = int'((first_offer + pattern.offset[i]) % offer_period);
      engine[i].missed = 0;
      engine[i].start_toward(pattern.first[i]);
      engine[i].period = offer_period;
    end

    // Window after warm-up, in parts; the counts are the transfers in its cycles
    window_first = first_offer + warm_up;
    wait_cycles(int'(window_first - 1 - cycle_count));
    edges.push_back(tally_now());
    for (int part = 1; part <= pattern.parts; part++) begin
      wait_cycles(window);
      edges.push_back(tally_now());
      if (pattern.parts > 1 &&
          !judge_window(number, pattern.name, $sformatf(" part %0d of %0d", part, pattern.parts), bounded,
                        edges[part - 1], edges[part], window, window_first + (part - 1) * window - cycle_zero,
                        "", 0, part_requests, part_responses))
        parts_failed++;
    end
    void'(judge_window(number, pattern.name, "", bounded, edges[0], edges[pattern.parts], pattern.parts * window,
                       window_first - cycle_zero, replay, parts_failed, requests_per_cycle, responses_per_cycle));
    drain();
  endtask

  function automatic pattern_t pattern_b();
    pattern_t pattern;
    pattern.name           = "B";
    pattern.latency        = 13;
    pattern.start          = 21;
    pattern.generation     = 3;
    pattern.parts          = 1;
    pattern.shift          = 0;
    pattern.earlier.active = 0;
    pattern.offset         = '{2, 3, 3, 2, 1, 1, 0, 3};
    pattern.first          = '{NODE_WEST, NODE_EAST, NODE_EAST, NODE_WEST, NODE_WEST, NODE_WEST, NODE_WEST, NODE_WEST};
    return pattern;
  endfunction

  // A pattern again after earlier traffic from its reset: every cluster offers in the cycles that
  // are multiples of four from 64, west first, latency 4, and one coprocessor is not ready for 30
  // cycles just after the last offers. The fabric drains before the pattern, which starts 280
  // cycles later than from reset and is counted over three windows.
  function automatic pattern_t stalled_pattern(pattern_t pattern, int side);
    pattern.name                 = side == WEST ? "W, A after a west stall" : "E, A after an east stall";
    pattern.parts                = 3;
    pattern.shift                = 280;
    pattern.earlier.active       = 1;
    pattern.earlier.latency      = 4;
    pattern.earlier.offers_from  = 64;
    pattern.earlier.offers_to    = side == WEST ? 264 : 260;
    pattern.earlier.stall_side   = side;
    pattern.earlier.stall_from   = side == WEST ? 267 : 262;
    pattern.earlier.stall_cycles = 30;
    pattern.earlier.drain        = 1;
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      pattern.earlier.offset[i] = 0;
      pattern.earlier.first[i]  = NODE_WEST;
    end
    return pattern;
  endfunction

  // The same stall without the drain. The offers run on through it to cycle 296, and the pattern
  // starts 240 cycles later than from reset while the stalled requests are still queued.
  function automatic pattern_t undrained_pattern(pattern_t pattern, int side);
    pattern                    = stalled_pattern(pattern, side);
    pattern.name               = side == WEST ? "W without the drain" : "E without the drain";
    pattern.shift              = 240;
    pattern.earlier.offers_to  = 296;
    pattern.earlier.drain      = 0;
    return pattern;
  endfunction

  // Earlier traffic for a random pattern: some hundreds of cycles of offers with a 30-cycle stall
  // of either coprocessor inside them. Half the patterns wait until it has drained, the others
  // start right after its last offers while its backlog is still on the rings.
  function automatic earlier_t random_earlier(int start, output int shift);
    // Room for the stalled requests to drain at the slowest latency
    localparam int DRAIN_ALLOWANCE = 240;
    earlier_t earlier;
    int       stall_end;
    int       begins;

    earlier.active = 1;
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      earlier.offset[i] = $urandom_range(3);
      earlier.first[i]  = $urandom_range(1) ? NODE_EAST : NODE_WEST;
    end
    earlier.latency      = $urandom_range(47);
    earlier.offers_from  = 64 + $urandom_range(POINTER_PERIOD - 1);
    earlier.offers_to    = earlier.offers_from + $urandom_range(800, 100);
    earlier.stall_side   = $urandom_range(1) ? EAST : WEST;
    earlier.stall_from   = $urandom_range(earlier.offers_to, earlier.offers_from);
    earlier.stall_cycles = 30;
    earlier.drain        = $urandom_range(1);

    // Earliest first offer, rounded up to the pattern's own point of the pointer period
    stall_end = earlier.stall_from + earlier.stall_cycles;
    begins    = earlier.offers_to + 2;
    if (earlier.drain) begins = (stall_end > earlier.offers_to ? stall_end : earlier.offers_to) + DRAIN_ALLOWANCE;
    shift = POINTER_PERIOD * ((begins - start - 1) / POINTER_PERIOD);
    return earlier;
  endfunction

  task automatic test_workload();
    localparam int POWER_PATTERN = 3;
    localparam int POWER_WINDOW  = 4000;
    int       random_patterns = 6;
    int       fixed_patterns  = 1;
    int       warm_up         = 2000;
    int       window          = 16000;
    int       offer_period    = 4;
    int       single_pattern  = 0;
    bit       with_earlier    = 0;
    bit       replay;
    pattern_t patterns [$];
    pattern_t pattern;
    pattern_t pattern_a;
    int       patterns_run = 0;
    real      worst_requests  = 1.0e9;
    real      worst_responses = 1.0e9;

    void'($value$plusargs("random_patterns=%d", random_patterns));
    void'($value$plusargs("fixed_patterns=%d", fixed_patterns));
    void'($value$plusargs("warm_up=%d", warm_up));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("offer_period=%d", offer_period));
    void'($value$plusargs("pattern=%d", single_pattern));
    void'($value$plusargs("random_earlier=%d", with_earlier));
    if (!replay_pattern(pattern, replay)) return;

    if (replay) patterns.push_back(pattern);
    else begin
      // Fixed patterns; the first three keep the point of the pointer period they always started at
      pattern.generation     = 1;
      pattern.start          = 26;
      pattern.parts          = 1;
      pattern.shift          = 0;
      pattern.earlier.active = 0;

      // The engines' own phases and ends, with the coprocessors' default latency
      pattern.name    = "default";
      pattern.latency = 8;
      for (int i = 0; i < ENGINE_COUNT; i++) begin
        pattern.offset[i] = i % 4;
        pattern.first[i]  = engine[i].upcoming_dest();
      end
      patterns.push_back(pattern);

      pattern.name    = "in step, west first";
      pattern.latency = 4;
      for (int i = 0; i < ENGINE_COUNT; i++) begin
        pattern.offset[i] = 0;
        pattern.first[i]  = NODE_WEST;
      end
      patterns.push_back(pattern);

      pattern.name = "rows offset 0, 3, 2, 1, west first";
      for (int i = 0; i < ENGINE_COUNT; i++) pattern.offset[i] = (4 - i % 4) % 4;
      patterns.push_back(pattern);

      // Patterns A, B and C, each with its own latency and generation
      pattern.start      = 21;
      pattern.name       = "A";
      pattern.latency    = 7;
      pattern.generation = 2;
      pattern.offset     = '{0, 0, 1, 0, 1, 0, 3, 1};
      pattern.first      = '{NODE_EAST, NODE_WEST, NODE_WEST, NODE_EAST, NODE_EAST, NODE_WEST, NODE_EAST, NODE_EAST};
      patterns.push_back(pattern);
      pattern_a = pattern;

      pattern = pattern_b();
      patterns.push_back(pattern);

      pattern.name       = "C";
      pattern.latency    = 30;
      pattern.generation = 0;
      pattern.offset     = '{3, 1, 0, 0, 2, 0, 3, 2};
      pattern.first      = '{NODE_WEST, NODE_WEST, NODE_EAST, NODE_EAST, NODE_EAST, NODE_WEST, NODE_EAST, NODE_EAST};
      patterns.push_back(pattern);

      patterns.push_back(stalled_pattern(pattern_a, WEST));
      patterns.push_back(stalled_pattern(pattern_a, EAST));
      patterns.push_back(undrained_pattern(pattern_a, WEST));
      patterns.push_back(undrained_pattern(pattern_a, EAST));
      if (fixed_patterns == 0) patterns.delete();

      // Drawn before any traffic, so that the patterns do not depend on the fabric's timing
      pattern.generation = 1;
      for (int n = 1; n <= random_patterns; n++) begin
        pattern.name = $sformatf("random %0d of seed %0d", n, seed);
        for (int i = 0; i < ENGINE_COUNT; i++) begin
          pattern.offset[i] = $urandom_range(3);
          pattern.first[i]  = $urandom_range(1) ? NODE_EAST : NODE_WEST;
        end
        pattern.latency = $urandom_range(47);
        pattern.start   = $urandom_range(POINTER_PERIOD - 1);
        if (with_earlier) pattern.earlier = random_earlier(pattern.start, pattern.shift);
        patterns.push_back(pattern);
      end
    end

    // Patterns in turn; the figures are the worst of them
    foreach (patterns[n]) begin
      longint window_first;
      real    requests_per_cycle;
      real    responses_per_cycle;
      if (single_pattern > 0 && n + 1 != single_pattern) continue;
      workload_pattern(n + 1, patterns[n], offer_period, warm_up, window, window_first, requests_per_cycle,
                       responses_per_cycle);
      patterns_run++;
      if (requests_per_cycle < worst_requests) worst_requests = requests_per_cycle;
      if (responses_per_cycle < worst_responses) worst_responses = responses_per_cycle;
      // Power over the start of one fixed pattern's window; edge n is at (n - 0.5) periods
      if (n + 1 == POWER_PATTERN && !replay && fixed_patterns != 0) begin
        $display("FIGURE window_start_ns %0.3f", (window_first - 0.5) * period_ns);
        $display("FIGURE window_end_ns %0.3f", (window_first + POWER_WINDOW - 0.5) * period_ns);
      end
    end
    if (patterns_run == 0) begin
      report_error($sformatf("no workload pattern %0d among %0d", single_pattern, patterns.size()));
      return;
    end
    $display("FIGURE requests_per_cycle %0.4f", worst_requests);
    $display("FIGURE responses_per_cycle %0.4f", worst_responses);
  endtask

  // Far latency: each station to its far end, one request at a time with no other traffic,
  // transferring at each cycle modulo `starts` in turn; 20 starts meet every ring phase once,
  // 40 meet every ring phase at both beats that the phase takes (20 is 4 modulo 8)
  task automatic far_latency_sweep(int starts, output int worst);
    string over = starts == 20 ? "20 ring phases" : $sformatf("%0d cycles of the phase and beat period", starts);
    int    station_worst;
    longint phase_seen;

    worst = 0;
    for (int s = 0; s < ENGINE_COUNT; s++) begin
      int far = s % 4 < 2 ? EAST : WEST;
      station_worst = 0;
      phase_seen    = 0;
      port_checker.latencies.delete();
      for (int p = 0; p < starts; p++) begin
        slot_t request;
        int    waited = 0;
        // A request pushed after the sample point of cycle c transfers at edge c + 3
        wait_cycle_modulo(starts, (p + starts - 3) % starts);
        request = engine[s].legal_request(p, p, far == EAST ? NODE_EAST : NODE_WEST);
        engine[s].directed.push_back(request);
        do begin
          wait_cycles(1);
          waited++;
        end while ((engine[s].busy() || !model.idle()) && waited < 200);
        wait_cycles(4);
      end
      foreach (port_checker.latencies[i]) begin
        latency_t entry = port_checker.latencies[i];
        if (entry.station != s || entry.coprocessor != far) continue;
        phase_seen |= longint'(1) << (entry.accepted % starts);
        if (entry.latency > station_worst) station_worst = int'(entry.latency);
      end
      if (phase_seen != (longint'(1) << starts) - 1)
        report_error($sformatf("%s latency runs missed start cycles modulo %0d (mask %0h)", station_name(s), starts,
                               phase_seen));
      $display("latency %s to the %s end: worst %0d cycles over %s", station_name(s), end_name(far),
               station_worst, over);
      if (station_worst > worst) worst = station_worst;
    end
  endtask

  task automatic test_latency();
    int worst;

    default_agents();
    for (int e = 0; e < 2; e++) begin
      coprocessor[e].latency_min = 2;
      coprocessor[e].latency_max = 2;
    end
    configure(1);
    port_checker.log_latency = 1;
    far_latency_sweep(20, worst);
    $display("FIGURE far_latency_cycles %0d", worst);
    if (worst > 11)
      report_error($sformatf("far latency %0d cycles exceeds 11", worst));
    port_checker.log_latency = 0;
    drain();

    for (int i = 0; i < ENGINE_COUNT; i++) begin
      take_fill_sweep(i, 0);
      take_fill_sweep(i, 1);
    end
    for (int e = 0; e < 2; e++) begin
      coprocessor[e].latency_min = 40;
      coprocessor[e].latency_max = 40;
    end
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      lane_claim_pair(i, 0);
      lane_claim_pair(i, 1);
    end
  endtask

  // A head request fills the slot that a take empties in the same cycle. A stale answer for the
  // station meets its request at the lane input at one of five offsets, and the request keeps
  // the latency it has alone at that phase.
  task automatic take_fill_sweep(int station, bit west);
    int         between = west ? 3 - station % 4 : station % 4;
    int         side    = west ? EAST : WEST;
    logic [3:0] dest    = west ? NODE_WEST : NODE_EAST;
    longint     alone   = -1;

    for (int offset = -3; offset <= 2; offset++) begin
      longint latency = -1;
      int     waited  = 0;
      slot_t  stale   = engine[station].random_slot();

      stale[OPCODE_LSB +: 4] = 4'd8;
      stale[DEST_LSB +: 4]   = station_node(station);
      stale[AUX_LSB +: 2]    = model.generation[station] + 2'd1;
      wait_cycle_modulo(20, 0);
      port_checker.latencies.delete();
      port_checker.log_latency = 1;

      // An answer pushed 2 + 2 * between cycles ahead of the request meets it; offset -3 sends none
      for (int c = 0; c <= 6 + 2 * between; c++) begin
        if (offset > -3 && c == 4 + offset) coprocessor[side].priority_packets.push_back(stale);
        if (c == 6 + 2 * between)
          engine[station].directed.push_back(engine[station].legal_request(0, 0, dest));
        if (c < 6 + 2 * between) wait_cycles(1);
      end
      do begin
        wait_cycles(1);
        waited++;
      end while ((engine[station].busy() || !model.idle()) && waited < 200);
      port_checker.log_latency = 0;
      foreach (port_checker.latencies[i])
        if (port_checker.latencies[i].station == station) latency = port_checker.latencies[i].latency;
      if (offset == -3) alone = latency;
      else if (latency != alone)
        report_error($sformatf("%s request took %0d cycles with a stale answer taken at offset %0d on the %s lane, %0d alone",
                               station_name(station), latency, offset, west ? "westbound" : "eastbound", alone));
    end
  endtask

  // Station after this one on a lane, and the lane it is reached on
  function automatic int next_on_lane(int station, bit west, output bit next_west);
    if (west) begin
      next_west = station % 4 != 0;
      return station % 4 != 0 ? station - 1 : (station < 4 ? 4 : 0);
    end
    next_west = station % 4 == 3;
    return station % 4 != 3 ? station + 1 : (station < 4 ? 7 : 3);
  endfunction

  task automatic set_lane_settings(int station, int threshold, logic [15:0] direction);
    settings_t settings = '{default: '0};
    settings.write_threshold = 1;
    settings.threshold       = 8'(threshold);
    settings.write_direction = 1;
    settings.direction       = direction;
    send_config(station_ring(station), station_hop(station), settings);
  endtask

  // Claims stay on the head's lane. With threshold 1 a train held one cycle by the response-only
  // slot is due for a claim, and the next station on the other lane must see its slots unchanged:
  // its train gets the same latencies as in a pass without the first train, at the same phase.
  // The two trains go to different ends, so that they do not meet in an end station's queue.
  // Each pass starts from a reset, at cycle 0 modulo 40 after it (ring phase and beat), so both
  // passes start from the same state.
  task automatic lane_claim_pair(int station, bit west);
    bit          next_west;
    int          next = next_on_lane(station, !west, next_west);
    int          hops = (west ? station % 4 == 3 : station % 4 == 0) ? 4 : 2;
    logic [3:0]  dest = next_west ? NODE_EAST : NODE_WEST;
    logic [15:0] direction = 16'h0001;
    longint      seen [2][$];

    direction[dest] = west;
    // The watchdog moves with each pair: two passes of reset, configuration and at most 400
    // cycles of traffic, then the restored settings
    watchdog_cycles = cycle_count + 2000;
    for (int pass = 0; pass < 2; pass++) begin
      longint start;
      int     waited = 0;
      reset_and_configure(4, 1);
      set_lane_settings(station, 1, direction);
      wait_config_sent();
      wait_cycles(30);
      do wait_cycles(1); while ((cycle_count - port_checker.reset_end) % 40 != 0);
      start = cycle_count;
      port_checker.latencies.delete();
      port_checker.log_latency = 1;
      if (pass == 0)
        for (int n = 0; n < 12; n++)
          engine[station].directed.push_back(engine[station].legal_request(n, n, dest));
      wait_cycles(hops);
      for (int n = 0; n < 16; n++)
        engine[next].directed.push_back(engine[next].legal_request(n, n, next_west ? NODE_WEST : NODE_EAST));
      do begin
        wait_cycles(1);
        waited++;
      end while ((engine[station].busy() || engine[next].busy() || !model.idle()) && waited < 400);
      port_checker.log_latency = 0;
      foreach (port_checker.latencies[i])
        if (port_checker.latencies[i].station == next)
          seen[pass].push_back(((port_checker.latencies[i].accepted - start) << 16) + port_checker.latencies[i].latency);
      seen[pass].sort();
    end
    if (seen[0] != seen[1] || seen[0].size() != 16)
      report_error($sformatf("%s requests on the %s lane changed the timing of %s on the %s lane (%0d and %0d delivered)",
                             station_name(station), west ? "westbound" : "eastbound", station_name(next),
                             next_west ? "westbound" : "eastbound", seen[0].size(), seen[1].size()));
    set_lane_settings(station, 40, direction_table[station]);
    wait_config_sent();
    wait_cycles(30);
  endtask

  // Pattern B (or a replayed pattern) through its throughput check and drain, then the far-latency
  // sweep at 40 successive start cycles without a reset; fails if any latency exceeds 10 cycles.
  task automatic test_shaped_latency();
    localparam int SHAPED_LIMIT = 10;
    // Ring phase and beat repeat together every 40 cycles
    localparam int STARTS       = 40;
    int       warm_up = 2000;
    int       window  = 2000;
    bit       replay;
    pattern_t pattern;
    longint   window_first;
    real      requests_per_cycle;
    real      responses_per_cycle;
    int       worst;

    void'($value$plusargs("warm_up=%d", warm_up));
    void'($value$plusargs("window=%d", window));
    if (!replay_pattern(pattern, replay)) return;
    if (!replay) pattern = pattern_b();

    workload_pattern(1, pattern, 4, warm_up, window, window_first, requests_per_cycle, responses_per_cycle);

    watchdog_cycles = cycle_count + ENGINE_COUNT * STARTS * 60 + 4000;
    for (int e = 0; e < 2; e++) begin
      coprocessor[e].latency_min = 2;
      coprocessor[e].latency_max = 2;
    end
    port_checker.log_latency = 1;
    far_latency_sweep(STARTS, worst);
    port_checker.log_latency = 0;
    $display("FIGURE shaped_far_latency_cycles %0d", worst);
    if (worst > SHAPED_LIMIT)
      report_error($sformatf("far latency %0d cycles after shaping exceeds %0d", worst, SHAPED_LIMIT));
    drain();
  endtask

  // Reset in mid-traffic, with coprocessors that keep answering old work
  task automatic test_reset();
    longint requests;
    longint responses;

    default_agents();
    for (int e = 0; e < 2; e++) begin
      coprocessor[e].latency_min = 20;
      coprocessor[e].latency_max = 400;
    end
    configure(1);
    for (int i = 0; i < ENGINE_COUNT; i++) engine[i].period = 2;
    wait_cycles(700);

    // Five cycles low; engines already send while both ends are still disabled
    reset_and_configure(5, 2, 40, 150, 1);
    traffic_window(1200, requests, responses);
    $display("after first reset: %0d requests, %0d responses in 1200 cycles", requests, responses);
    if (responses == 0) report_error("no responses after the first reset");

    // One edge with rst_n low is a full reset
    for (int i = 0; i < ENGINE_COUNT; i++) engine[i].rsp_ready_percent = 60;
    reset_and_configure(1, 3, 20, 40, 0);
    traffic_window(1200, requests, responses);
    $display("after second reset: %0d requests, %0d responses in 1200 cycles", requests, responses);
    if (responses == 0) report_error("no responses after the second reset");

    // Reset between station configuration and enable
    configure_stations(3, 20);
    wait_cycles(30);
    reset_and_configure(3, 0, 40, 0, 1);
    traffic_window(800, requests, responses);
    $display("after third reset: %0d requests, %0d responses in 800 cycles", requests, responses);
    if (port_checker.reset_count != 4) report_error($sformatf("expected 4 resets, saw %0d", port_checker.reset_count));
    drain();
  endtask

  // Position write under full load: the station goes quiet, applies it, and resumes
  task automatic test_position_write();
    int order [8] = '{1, 6, 0, 7, 2, 4, 3, 5};

    default_agents();
    for (int e = 0; e < 2; e++) begin
      coprocessor[e].latency_min = 10;
      coprocessor[e].latency_max = 30;
    end
    configure(1);
    for (int i = 0; i < ENGINE_COUNT; i++) engine[i].period = 4;
    wait_cycles(400);

    foreach (order[n]) begin
      int        s = order[n];
      settings_t settings = '{default: '0};
      longint    accepted_before [ENGINE_COUNT];
      longint    started = cycle_count;
      int        waited = 0;

      for (int i = 0; i < ENGINE_COUNT; i++) accepted_before[i] = model.accepted_count[i];
      settings.write_position = 1;
      settings.position       = station_node(s);
      settings.generation     = 2'(2 + n % 2);
      send_config(station_ring(s), station_hop(s), settings);
      while (!model.renewed[s]) begin
        wait_cycles(1);
        if (++waited > 1500) begin
          report_error($sformatf("position write to %s never took effect", station_name(s)));
          break;
        end
      end
      wait_cycles(100);
      $display("position write to %s: new generation seen after %0d cycles", station_name(s), waited);
      for (int i = 0; i < ENGINE_COUNT; i++)
        if (i != s && model.accepted_count[i] - accepted_before[i] < (cycle_count - started) / 4 - 3)
          report_error($sformatf("%s slowed down while %s applied a position write", station_name(i),
                                 station_name(s)));
    end
    drain();

    lent_position_phase(0, NODE_EAST, 16'h0021);
    lent_position_phase(0, NODE_WEST, 16'h0000);
    lent_position_phase(1, NODE_EAST, 16'h0021);
    lent_position_phase(1, NODE_WEST, 16'h0000);
  endtask

  // One row takes an end's id as its position while the other row sends to that end past it.
  // A station takes only responses for its position, so every request must still arrive.
  task automatic lent_position_phase(int row, logic [3:0] lent, logic [15:0] direction);
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < ENGINE_COUNT; i++) begin
        settings_t settings = '{default: '0};
        if (i / 4 == row) begin
          settings.write_position = 1;
          settings.position       = pass == 0 ? lent : station_node(i);
          settings.generation     = model.generation[i];
        end else begin
          settings.write_direction = 1;
          settings.direction       = pass == 0 ? direction : direction_table[i];
        end
        send_config(station_ring(i), station_hop(i), settings);
      end
      wait_config_sent();
      wait_cycles(60);
      if (pass == 1) break;

      for (int i = 0; i < ENGINE_COUNT; i++)
        if (i / 4 != row) begin
          engine[i].period = 2;
          engine[i].route  = lent == NODE_EAST ? TO_EAST : TO_WEST;
        end
      wait_cycles(200);
      drain(1500, 16);
    end
  endtask

  // Junk and foreign packets at the coprocessor response ports
  task automatic queue_foreign_packets();
    settings_t settings = '{default: '0};
    slot_t     packet;

    settings.write_position = 1;
    settings.position       = 4'd3;
    settings.generation     = 2'd3;
    for (int hop = 6; hop < 16; hop++) send_config(hop % 2, hop, settings);
    coprocessor[EAST].priority_packets.push_back(config_packet(0, 1, settings));
    coprocessor[EAST].priority_packets.push_back(config_packet(1, 2, settings));

    for (int n = 0; n < 24; n++) begin
      int         side = n / 12;
      logic [3:0] foreign [8] = '{4'd0, 4'd5, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15};
      packet = engine[0].random_slot();
      case (n % 6)
        0: packet[OPCODE_LSB +: 4] = 4'(8 + n % 6);
        1: packet[OPCODE_LSB +: 4] = 4'($urandom_range(7, 1));
        2: packet[OPCODE_LSB +: 4] = OP_ERROR;
        3: packet[OPCODE_LSB +: 4] = 4'd0;
        default: packet[OPCODE_LSB +: 4] = 4'($urandom_range(13, 8));
      endcase
      // Responses that no station may keep: dest no station, or an old generation
      if (n % 6 == 0 || n % 6 == 5) begin
        packet[DEST_LSB +: 4] = foreign[(n % 6 == 0 ? 0 : 4) + n / 6];
      end else if (n % 6 == 4) begin
        packet[DEST_LSB +: 4] = station_node(n % 8);
        packet[AUX_LSB +: 2]  = 2'd2;
      end
      coprocessor[side].priority_packets.push_back(packet);
    end

    // Right generation, tag not in use: one never issued, and one beyond TAGS
    for (int s = 0; s < ENGINE_COUNT; s++) begin
      packet = engine[s].random_slot();
      packet[OPCODE_LSB +: 4] = 4'($urandom_range(13, 8));
      packet[DEST_LSB +: 4]   = station_node(s);
      packet[TAG_LSB +: 8]    = 8'(USABLE_TAGS - 12 + s % 4);
      packet[AUX_LSB +: 2]    = 2'd1;
      coprocessor[s % 2].priority_packets.push_back(packet);
      packet[TAG_LSB +: 8]    = 8'hff;
      coprocessor[1 - s % 2].priority_packets.push_back(packet);
    end
  endtask

  // Requests a station must refuse, mixed into traffic, and the wake and tag-free edges
  task automatic test_illegal();
    int pass_count;
    int reached [2][5];

    default_agents();
    for (int e = 0; e < 2; e++) begin
      coprocessor[e].latency_min    = 4;
      coprocessor[e].latency_max    = 40;
      coprocessor[e].source_percent = 30;
    end
    configure(1);

    // Engines keep the top 16 tags clear for the probes below
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      engine[i].period          = 3;
      engine[i].route           = EITHER_END;
      engine[i].illegal_percent = 25;
      engine[i].tag_count       = USABLE_TAGS - 16;
      engine[i].context_span    = 56;
    end
    queue_foreign_packets();
    wait_cycles(1500);

    // Same tag on consecutive edges, twice and three times
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      slot_t request = engine[i].legal_request(USABLE_TAGS - 16 + i % 4, 7, NODE_WEST);
      engine[i].directed.push_back(request);
      engine[i].directed.push_back(request);
      request[DEST_LSB +: 4] = NODE_EAST;
      engine[i].directed.push_back(request);
    end
    wait_cycles(400);
    quiet_engines();
    for (int e = 0; e < 2; e++) begin
      coprocessor[e].latency_min = 6;
      coprocessor[e].latency_max = 6;
    end
    drain();

    // Probes: second request of a context at R-2 .. R+2 around its last response at R
    pass_count = 0;
    for (int round = 0; round < 10; round++) begin
      int offset   = round % 5 - 2;
      bit same_tag = round >= 5;
      for (int i = 0; i < ENGINE_COUNT; i++)
        if (!engine[i].start_probe(offset, same_tag, 60 + round % 4, USABLE_TAGS - 8 + 2 * (round % 4)))
          report_error($sformatf("%s could not start probe %0d", station_name(i), round));
      for (int waited = 0; waited < 400; waited++) begin
        bit busy = 0;
        for (int i = 0; i < ENGINE_COUNT; i++) busy |= engine[i].busy();
        if (!busy) break;
        wait_cycles(1);
      end
      drain(1000, 16);
    end

    foreach (reached[a, b]) reached[a][b] = 0;
    for (int i = 0; i < ENGINE_COUNT; i++)
      foreach (engine[i].probe_results[n]) begin
        probe_result_t result = engine[i].probe_results[n];
        longint offset = result.request_edge - result.response_edge;
        if (offset >= -2 && offset <= 2) reached[result.same_tag][offset + 2]++;
        pass_count++;
      end
    $display("probes finished: %0d; request at R-2..R+2 with another tag %0d %0d %0d %0d %0d, same tag %0d %0d %0d %0d %0d",
             pass_count, reached[0][0], reached[0][1], reached[0][2], reached[0][3], reached[0][4],
             reached[1][0], reached[1][1], reached[1][2], reached[1][3], reached[1][4]);
    foreach (reached[a, b])
      if (reached[a][b] == 0)
        report_error($sformatf("no probe placed a %s-tag request at R offset %0d", a ? "same" : "different", b - 2));
    drain();

    error_turn_phase();
    wake_order_phase();
    free_tag_phase();
    foreign_burst_phase();
  endtask

  // Responses for every id that names no station, back to back at both ends of a drained, enabled
  // fabric. Each must be discarded without taking an entry, so cop_rsp_ready may not fall. We send
  // 25 of each id because a kept one would stay on its ring, and a ring holds 20 slots and the
  // queue 4 entries, so the 25th copy of a kept id could not transfer.
  task automatic foreign_burst_phase();
    localparam int RING_SLOTS    = 20;
    localparam int QUEUE_ENTRIES = 4;
    localparam int ROUNDS        = RING_SLOTS + QUEUE_ENTRIES + 1;
    logic [3:0] foreign [8] = '{4'd0, 4'd5, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15};
    int         total = ROUNDS * $size(foreign);
    int         transferred [2] = '{0, 0};
    int         offered [2] = '{0, 0};
    int         low [2] = '{0, 0};
    int         waited = 0;
    bit         busy;

    if (!fabric_idle()) report_error("foreign burst started before the fabric drained");
    for (int e = 0; e < 2; e++)
      if (!model.enable_written[e] || coprocessor[e].taken == 0)
        report_error($sformatf("foreign burst needs the %s end enabled and seen taking requests", end_name(e)));

    for (int round = 0; round < ROUNDS; round++)
      foreach (foreign[i]) begin
        slot_t packet = engine[0].random_slot();
        packet[OPCODE_LSB +: 4] = 4'(OP_RSP_FIRST + (round + i) % 6);
        packet[DEST_LSB +: 4]   = foreign[i];
        for (int e = 0; e < 2; e++) coprocessor[e].priority_packets.push_back(packet);
      end

    // Every offer must transfer in its first cycle
    do begin
      wait_cycles(1);
      busy = 0;
      for (int e = 0; e < 2; e++) begin
        if (ports.cop_rsp_valid[e]) begin
          offered[e]++;
          if (ports.cop_rsp_ready[e] === 1'b1) begin
            transferred[e]++;
          end else begin
            if (low[e] == 0)
              report_error($sformatf("cop_%s_rsp_ready low at packet %0d of %0d for no station (dest %0d on offer), though none takes an entry",
                                     e == WEST ? "w" : "e", transferred[e] + 1, total, dest_of(ports.cop_rsp_data[e])));
            low[e]++;
          end
        end
        busy |= transferred[e] < total;
      end
      waited++;
    end while (busy && waited < 2 * total);

    $display("foreign burst: west took %0d of %0d in %0d cycles on offer, east %0d of %0d in %0d, cop_rsp_ready low in %0d and %0d",
             transferred[WEST], total, offered[WEST], transferred[EAST], total, offered[EAST], low[WEST], low[EAST]);
    for (int e = 0; e < 2; e++)
      if (transferred[e] != total)
        report_error($sformatf("%0d of %0d packets for no station transferred at cop_%s_rsp",
                               transferred[e], total, e == WEST ? "w" : "e"));
    drain(1000, 16);
  endtask

  // Answers with the right generation for tags kept free, sent while the other half of the tags
  // is busy. The take must drop every one of them.
  task automatic free_tag_phase();
    localparam int HALF = USABLE_TAGS / 2;

    for (int half = 0; half < 2; half++) begin
      int waited = 0;
      for (int e = 0; e < 2; e++) begin
        coprocessor[e].latency_min = 120;
        coprocessor[e].latency_max = 160;
      end
      for (int i = 0; i < ENGINE_COUNT; i++) begin
        engine[i].period    = 2;
        engine[i].route     = ALTERNATE;
        engine[i].tag_first = half * HALF;
        engine[i].tag_count = HALF;
        engine[i].limit     = HALF;
      end
      wait_cycles(150);

      for (int n = 0; n < HALF; n++)
        for (int s = 0; s < ENGINE_COUNT; s++) begin
          slot_t packet = engine[s].random_slot();
          packet[OPCODE_LSB +: 4] = 4'(8 + n % 6);
          packet[DEST_LSB +: 4]   = station_node(s);
          packet[TAG_LSB +: 8]    = 8'((1 - half) * HALF + n);
          packet[AUX_LSB +: 2]    = model.generation[s];
          coprocessor[(n + s) % 2].priority_packets.push_back(packet);
        end
      while ((coprocessor[WEST].priority_packets.size() != 0 || coprocessor[EAST].priority_packets.size() != 0)
             && waited < 2000) begin
        wait_cycles(1);
        waited++;
      end
      wait_cycles(60);
      drain();
    end
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      engine[i].tag_first = 0;
      engine[i].tag_count = USABLE_TAGS;
      engine[i].limit     = USABLE_TAGS;
    end
  endtask

  // One engine holds eng_rsp_ready low at its cap while the others run at full rate
  task automatic test_stall_cap();
    localparam int STALLED = 1;
    longint    start;
    longint    accepted_before [ENGINE_COUNT];
    longint    responses_before [ENGINE_COUNT];
    settings_t settings;
    int        waited;

    default_agents();
    for (int e = 0; e < 2; e++) begin
      coprocessor[e].latency_min    = 6;
      coprocessor[e].latency_max    = 20;
      coprocessor[e].source_percent = 30;
    end
    configure(1);
    for (int i = 0; i < ENGINE_COUNT; i++) engine[i].period = 4;
    wait_cycles(200);

    start = cycle_count;
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      accepted_before[i]  = model.accepted_count[i];
      responses_before[i] = model.responses_count[i];
    end
    engine[STALLED].period         = 1;
    engine[STALLED].backlog_limit  = 4;
    engine[STALLED].rsp_hold_until = start + 2000;
    // Answers for the stalled station come back in one burst on both lanes
    for (int e = 0; e < 2; e++) begin
      coprocessor[e].hold_node  = int'(station_node(STALLED));
      coprocessor[e].hold_until = start + 400;
    end
    wait_cycles(380);
    if (model.legal_outstanding[STALLED] != USABLE_TAGS)
      report_error($sformatf("%s stalled with %0d outstanding, expected %0d", station_name(STALLED),
                             model.legal_outstanding[STALLED], USABLE_TAGS));
    if (ports.eng_req_ready[STALLED] !== 1'b0 && USABLE_TAGS == OUTSTANDING_CAP)
      report_error($sformatf("%s eng_req_ready high at the cap", station_name(STALLED)));

    // Configuration through and into the station while its bypass buffers fill
    wait_cycles(24);
    settings = station_settings(STALLED, 2, 30);
    send_config(station_ring(STALLED), station_hop(STALLED), settings);
    wait_cycles(6);
    settings = station_settings(STALLED + 1, 2, 16);
    send_config(station_ring(STALLED + 1), station_hop(STALLED + 1), settings);
    wait_cycles(6);
    settings = station_settings(STALLED + 2, 3, 40);
    send_config(station_ring(STALLED + 2), station_hop(STALLED + 2), settings);
    send_config(0, 5, enable_settings());
    wait_cycles(1580);

    // n2 and n3 pause for their own position writes
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      if (i >= STALLED && i <= STALLED + 2) continue;
      if (model.accepted_count[i] - accepted_before[i] < (cycle_count - start) / 4 - 4)
        report_error($sformatf("%s accepted only %0d requests in %0d cycles beside the stalled engine",
                               station_name(i), model.accepted_count[i] - accepted_before[i], cycle_count - start));
      if (model.responses_count[i] - responses_before[i] < (cycle_count - start) / 4 - 30)
        report_error($sformatf("%s got only %0d responses beside the stalled engine", station_name(i),
                               model.responses_count[i] - responses_before[i]));
    end
    if (!model.renewed[STALLED + 1] || !model.renewed[STALLED + 2])
      report_error("position writes behind the stalled station did not take effect");

    waited = 0;
    while (!model.renewed[STALLED] && waited < 1500) begin
      wait_cycles(1);
      waited++;
    end
    if (!model.renewed[STALLED])
      report_error($sformatf("%s never applied its position write after the stall", station_name(STALLED)));
    $display("stalled %s: %0d outstanding at the cap, new generation %0d cycles after release",
             station_name(STALLED), USABLE_TAGS, cycle_count - start - 2000);
    engine[STALLED].period = 4;
    wait_cycles(300);
    drain();

    full_memory_phase();
  endtask

  // Starved stations: the stations upstream of a target fill every slot toward its end, so the
  // target gets on only through its own claim
  function automatic bit upstream_of(int station, int target, int target_end);
    if (station / 4 != target / 4 || station == target) return 0;
    return target_end == EAST ? station % 4 < target % 4 : station % 4 > target % 4;
  endfunction

  function automatic int starve_threshold(int station);
    return 17 + 2 * station;
  endfunction

  // One target in each row, on different rings' segments, so each end takes one lane's flood
  task automatic starve_phase(int north, int north_end, int south, int south_end);
    localparam int SLACK = 6;
    int targets [2]     = '{north, south};
    int target_ends [2] = '{north_end, south_end};

    for (int i = 0; i < ENGINE_COUNT; i++) begin
      engine[i].period = 0;
      for (int n = 0; n < 2; n++)
        if (upstream_of(i, targets[n], target_ends[n])) begin
          engine[i].period        = 1;
          engine[i].backlog_limit = 2;
          engine[i].limit         = 64;
          engine[i].route         = target_ends[n] == EAST ? TO_EAST : TO_WEST;
        end
    end
    wait_cycles(200);

    port_checker.latencies.delete();
    port_checker.log_latency = 1;
    for (int n = 0; n < 2; n++) begin
      engine[targets[n]].period = 1;
      engine[targets[n]].limit  = 1;
      engine[targets[n]].route  = target_ends[n] == EAST ? TO_EAST : TO_WEST;
    end
    wait_cycles(800);
    quiet_engines();
    drain();
    port_checker.log_latency = 0;

    // The claim goes on at the threshold and its slot is back 20 cycles later
    for (int n = 0; n < 2; n++) begin
      int target  = targets[n];
      int between = target_ends[n] == EAST ? 3 - target % 4 : target % 4;
      int low     = starve_threshold(target) + 20 + 3 + 2 * between;
      int high    = low + SLACK;
      int count   = 0;
      int shortest = 1 << 30;
      int longest  = 0;
      foreach (port_checker.latencies[i]) begin
        latency_t entry = port_checker.latencies[i];
        if (entry.station != target) continue;
        count++;
        if (entry.latency < shortest) shortest = int'(entry.latency);
        if (entry.latency > longest) longest = int'(entry.latency);
        if (entry.latency < low || entry.latency > high)
          report_error($sformatf("%s request accepted at edge %0d reached the %s end after %0d cycles, expected %0d to %0d with threshold %0d",
                                 station_name(target), entry.accepted, end_name(target_ends[n]), entry.latency,
                                 low, high, starve_threshold(target)));
      end
      $display("starved %s to the %s end, threshold %0d: %0d requests, %0d to %0d cycles, expected %0d to %0d",
               station_name(target), end_name(target_ends[n]), starve_threshold(target), count, shortest, longest,
               low, high);
      if (count < 5) report_error($sformatf("starved %s got only %0d requests through", station_name(target), count));
    end
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      engine[i].limit         = USABLE_TAGS;
      engine[i].backlog_limit = 2;
    end
  endtask

  task automatic test_starve();
    default_agents();
    for (int e = 0; e < 2; e++) begin
      coprocessor[e].latency_min = 4;
      coprocessor[e].latency_max = 4;
    end
    for (int i = 0; i < ENGINE_COUNT; i++) threshold_of[i] = starve_threshold(i);
    configure(1);
    starve_phase(3, EAST, 4, WEST);
    starve_phase(2, EAST, 5, WEST);
    starve_phase(0, WEST, 7, EAST);
    starve_phase(1, WEST, 6, EAST);
  endtask

  // Both coprocessors stop taking requests while the rings flood; answers must still get home
  task automatic flood_phase(int generation, bit after_reset);
    localparam int RETURN_BOUND = 200;
    longint responses_before;
    longint stall_end;

    for (int e = 0; e < 2; e++) begin
      coprocessor[e].latency_min = 40;
      coprocessor[e].latency_max = 40;
    end
    if (after_reset) reset_and_configure(4, generation);
    else configure(generation);
    for (int i = 0; i < ENGINE_COUNT; i++) engine[i].period = 2;
    wait_cycles(120);

    stall_end = cycle_count + 1000;
    for (int e = 0; e < 2; e++) begin
      coprocessor[e].stall_from  = cycle_count;
      coprocessor[e].stall_until = stall_end;
    end
    for (int i = 0; i < ENGINE_COUNT; i++) engine[i].period = 1;
    responses_before     = port_checker.responses_total;
    model.longest_return = 0;
    wait_cycles(990);
    $display("coprocessors stalled: %0d responses reached the engines, longest %0d cycles from cop_rsp to eng_rsp, %0d answers still at the coprocessors",
             port_checker.responses_total - responses_before, model.longest_return,
             coprocessor[WEST].pending() + coprocessor[EAST].pending());
    // Four queue entries ahead of a response, each waiting at most a lap for a response-only slot
    if (model.longest_return > RETURN_BOUND || model.oldest_unreturned_response() < cycle_count - RETURN_BOUND)
      report_error($sformatf("responses took over %0d cycles to get through while the rings were full of requests",
                             RETURN_BOUND));
    if (port_checker.responses_total == responses_before)
      report_error("no responses during the coprocessor stall");
    wait_cycles(20);
    for (int i = 0; i < ENGINE_COUNT; i++) engine[i].period = 2;
    wait_cycles(300);
  endtask

  task automatic test_flood();
    default_agents();
    flood_phase(1, 0);
    flood_phase(2, 1);
    drain();
  endtask

  // Out-of-order answers, random readiness and random settings
  task automatic test_out_of_order();
    default_agents();
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      direction_table[i] = 16'h0001;
      if ($urandom_range(3) == 0) direction_table[i] = $urandom_range(1) ? 16'h0000 : 16'h0021;
    end
    for (int e = 0; e < 2; e++) begin
      coprocessor[e].latency_min    = 1;
      coprocessor[e].latency_max    = 120;
      coprocessor[e].ready_percent  = $urandom_range(100, 60);
      coprocessor[e].source_percent = 20;
    end
    configure($urandom_range(3), $urandom_range(60, 8), $urandom_range(60), $urandom_range(1));
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < ENGINE_COUNT; i++) begin
        engine[i].period            = $urandom_range(6, 1);
        engine[i].route             = EITHER_END;
        engine[i].east_percent      = $urandom_range(100);
        engine[i].illegal_percent   = $urandom_range(6);
        engine[i].rsp_ready_percent = $urandom_range(100, 60);
        engine[i].limit             = $urandom_range(USABLE_TAGS, 4);
        engine[i].context_first     = $urandom_range(CTX_N - 1);
        engine[i].context_span      = $urandom_range(CTX_N - engine[i].context_first, 1);
      end
      wait_cycles(1500);
    end
    drain();
  endtask

  // Full end stations: one request every four cycles at each coprocessor, every request delivered
  task automatic fairness_phase(int south_end, int threshold);
    // A pointer step lasts at most 60 cycles and 40 steps cover every slot: once to insert, once at the end
    int bound = threshold + 2 * 2400 + 100;
    int worst = 0;

    for (int i = 0; i < ENGINE_COUNT; i++) begin
      engine[i].period = 1;
      engine[i].limit  = 8;
      engine[i].route  = (i >= 4) == (south_end == WEST) ? TO_WEST : TO_EAST;
    end
    port_checker.latencies.delete();
    port_checker.log_latency = 1;
    wait_cycles(2500);
    quiet_engines();
    drain();
    port_checker.log_latency = 0;
    foreach (port_checker.latencies[i])
      if (port_checker.latencies[i].latency > worst) worst = int'(port_checker.latencies[i].latency);
    if (worst > bound)
      report_error($sformatf("a request took %0d cycles to reach a full end station (bound %0d)", worst, bound));
    $display("full end stations, south row to the %s end: %0d requests, longest %0d cycles, bound %0d",
             end_name(south_end), port_checker.latencies.size(), worst, bound);
  endtask

  task automatic test_fairness();
    localparam int THRESHOLD = 24;
    default_agents();
    for (int e = 0; e < 2; e++) begin
      coprocessor[e].ready_period = 4;
      coprocessor[e].latency_min  = 4;
      coprocessor[e].latency_max  = 4;
    end
    configure(1, THRESHOLD);
    fairness_phase(WEST, THRESHOLD);
    for (int e = 0; e < 2; e++) coprocessor[e].ready_period = 4;
    fairness_phase(EAST, THRESHOLD);

    for (int e = 0; e < 2; e++) coprocessor[e].ready_period = 1;
    held_entry_phase(WEST);
    held_entry_phase(EAST);
  endtask

  // A request that finds its end's queue full (head register and four entries) gets an entry
  // held once the pointer reaches its slot. After three pops, two requests that meet at the end
  // in one cycle with cop_req_ready low still fit beside the held entry, so both reach the
  // coprocessor ahead of the held one.
  task automatic held_entry_phase(int side);
    localparam int END_PLACES = 5;
    int         feeder   = side == WEST ? 1 : 2;
    int         first    = side == WEST ? 4 : 3;
    int         second   = side == WEST ? 0 : 7;
    logic [3:0] end_node = side == WEST ? NODE_WEST : NODE_EAST;
    slot_t      queued [END_PLACES + 1];
    slot_t      pair [2];
    int         place [4];
    longint     sent;

    coprocessor[side].stall_from = cycle_count + 1;
    coprocessor[side].stall_until = NEVER;
    coprocessor[side].taken_log.delete();
    coprocessor[side].log_taken = 1;
    foreach (queued[n]) queued[n] = engine[feeder].legal_request(n, n, end_node);
    for (int n = 0; n < END_PLACES; n++) engine[feeder].directed.push_back(queued[n]);
    wait_cycles(20);

    // The next one goes round; its slot reaches the end 4 or 5 cycles after the request transfers
    engine[feeder].directed.push_back(queued[END_PLACES]);
    sent = cycle_count + 3;
    coprocessor[side].open_from  = sent + 48;
    coprocessor[side].open_until = sent + 51;
    wait_cycles(51);
    pair[0] = engine[first].legal_request(8, 8, end_node);
    pair[1] = engine[second].legal_request(8, 8, end_node);
    engine[first].directed.push_back(pair[0]);
    engine[second].directed.push_back(pair[1]);
    wait_cycles(26);
    coprocessor[side].stall_until = cycle_count + 3;
    wait_cycles(20);
    coprocessor[side].log_taken = 0;

    // Delivery order by payload, which carries each engine's serial number
    place = '{-1, -1, -1, -1};
    foreach (coprocessor[side].taken_log[i]) begin
      logic [127:0] payload = coprocessor[side].taken_log[i][PAYLOAD_W-1:0];
      if (payload == queued[END_PLACES - 1][PAYLOAD_W-1:0]) place[0] = i;
      if (payload == pair[0][PAYLOAD_W-1:0]) place[1] = i;
      if (payload == pair[1][PAYLOAD_W-1:0]) place[2] = i;
      if (payload == queued[END_PLACES][PAYLOAD_W-1:0]) place[3] = i;
    end
    $display("held entry at the %s end: last queued, pair and held request taken as %0d, %0d, %0d, %0d",
             end_name(side), place[0], place[1], place[2], place[3]);
    if (place[0] < 0 || place[1] != place[0] + 1 || place[2] != place[0] + 2 || place[3] != place[0] + 3)
      report_error($sformatf("%s end: requests meeting a held entry delivered out of turn (%0d, %0d, %0d, %0d)",
                             end_name(side), place[0], place[1], place[2], place[3]));
    coprocessor[side].open_until = 0;
    drain();
  endtask

  // Engine port phases: turns at eng_rsp, wake order after a skipped context, a full response memory
  task automatic wait_answered(int station, int tag_from, int tag_count, int limit_cycles);
    int waited = 0;
    bit answered;
    do begin
      wait_cycles(1);
      answered = 1;
      for (int t = tag_from; t < tag_from + tag_count; t++)
        answered &= model.tag_answered(station, t);
      waited++;
    end while (!answered && waited < limit_cycles);
    if (!answered)
      report_error($sformatf("%s requests for tags %0d to %0d not answered within %0d cycles", station_name(station),
                             tag_from, tag_from + tag_count - 1, limit_cycles));
  endtask

  task automatic error_turn_phase();
    localparam int ANSWERS = 9;

    // Nine answers wait behind a held eng_rsp, then two error responses join them
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      engine[i].rsp_hold_until = NEVER;
      for (int n = 0; n < ANSWERS; n++)
        engine[i].directed.push_back(engine[i].legal_request(n, n, n % 2 ? NODE_EAST : NODE_WEST));
    end
    for (int i = 0; i < ENGINE_COUNT; i++) wait_answered(i, 0, ANSWERS, 1000);
    wait_cycles(80);
    for (int i = 0; i < ENGINE_COUNT; i++)
      for (int n = 0; n < 2; n++) begin
        slot_t request = engine[i].legal_request(ANSWERS + n, 30 + n, NODE_WEST);
        request[DEST_LSB +: 4] = 4'd3;
        engine[i].directed.push_back(request);
      end
    wait_cycles(12);

    port_checker.loads.delete();
    port_checker.log_loads = 1;
    for (int i = 0; i < ENGINE_COUNT; i++) engine[i].rsp_hold_until = 0;
    wait_cycles(40);
    port_checker.log_loads = 0;

    // With both kinds waiting, each load takes the other kind from the one before
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      int position = 0;
      int error_at [$];
      foreach (port_checker.loads[n]) begin
        if (port_checker.loads[n].station != i) continue;
        if (port_checker.loads[n].error) error_at.push_back(position);
        position++;
      end
      if (position != ANSWERS + 1 || error_at.size() != 2)
        report_error($sformatf("%s loaded %0d packets with %0d error responses after the hold, expected %0d with 2",
                               station_name(i), position, error_at.size(), ANSWERS + 1));
      else if (error_at[0] > 1 || error_at[1] != error_at[0] + 2)
        report_error($sformatf("%s error responses at loads %0d and %0d while answers waited, not in turn",
                               station_name(i), error_at[0], error_at[1]));
    end
    drain(1000, 16);
  endtask

  task automatic wake_order_phase();
    // Contexts 40 (group 5), 17 (group 2) and 50 (group 6)
    localparam int LEAD   = 40;
    localparam int FIRST  = 17;
    localparam int SECOND = 50;

    for (int i = 0; i < ENGINE_COUNT; i++)
      engine[i].directed.push_back(engine[i].legal_request(20, LEAD, NODE_EAST));
    drain(1000, 16);

    // Both answers held, then taken at consecutive edges; the first one's context sits in the
    // port register with an illegal request at the first edge, so both wake bits meet in select
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      engine[i].rsp_hold_until = NEVER;
      engine[i].directed.push_back(engine[i].legal_request(21, FIRST, NODE_WEST));
      engine[i].directed.push_back(engine[i].legal_request(22, SECOND, NODE_EAST));
    end
    for (int i = 0; i < ENGINE_COUNT; i++) wait_answered(i, 21, 2, 1000);
    wait_cycles(80);
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      engine[i].arm_pair(21, 22);
      engine[i].rsp_hold_until = 0;
    end
    wait_cycles(40);
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      if (engine[i].pair_first_edge < 0 || engine[i].pair_request_edge != engine[i].pair_first_edge ||
          engine[i].pair_second_edge != engine[i].pair_first_edge + 1)
        report_error($sformatf("%s wake order probe missed: responses at edges %0d and %0d, request at %0d",
                               station_name(i), engine[i].pair_first_edge, engine[i].pair_second_edge,
                               engine[i].pair_request_edge));
      engine[i].pair_armed = 0;
    end
    drain(1000, 16);
  endtask

  task automatic full_memory_phase();
    localparam int HOLD = 1400;
    longint release_edge = cycle_count + HOLD;
    int     fullest = 0;

    // Every station at its cap with its answers held; repeated answers overfill the response memory
    for (int e = 0; e < 2; e++) begin
      coprocessor[e].repeat_every = 8;
      coprocessor[e].repeat_wait  = 3;
    end
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      engine[i].period         = 1;
      engine[i].limit          = USABLE_TAGS;
      engine[i].budget         = USABLE_TAGS;
      engine[i].route          = ALTERNATE;
      engine[i].rsp_hold_until = release_edge;
    end
    wait_cycles(HOLD - 20);
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      int answers = model.repeated[i].size();
      foreach (model.table_of[i][t]) answers += model.table_of[i][t].answered;
      if (answers > fullest) fullest = answers;
    end
    $display("full response memory: %0d answers repeated, at most %0d answers held for one station",
             model.repeated_count[WEST] + model.repeated_count[EAST], fullest);
    if (USABLE_TAGS == OUTSTANDING_CAP && fullest < OUTSTANDING_CAP + 6)
      report_error($sformatf("no station held more answers (%0d) than its response memory and buffers", fullest));
    for (int e = 0; e < 2; e++) coprocessor[e].repeat_every = 0;
    wait_cycles(20);
    drain(3000);

    // A repeat still on the ring is dropped at the take once its tag is free
    wait_cycles(100);
    for (int i = 0; i < ENGINE_COUNT; i++) begin
      model.repeated[i].delete();
      engine[i].budget = -1;
    end
  endtask

  initial begin : test_sequence
    wait (model != null);
    void'($value$plusargs("test=%s", test_name));
    wait_cycles(20);
    case (test_name)
      "workload":       test_workload();
      "latency":        test_latency();
      "shaped_latency": test_shaped_latency();
      "reset":          test_reset();
      "position_write": test_position_write();
      "illegal":        test_illegal();
      "stall_cap":      test_stall_cap();
      "starve":         test_starve();
      "flood":          test_flood();
      "out_of_order":   test_out_of_order();
      "fairness":       test_fairness();
      default:          report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
