// Reset and port handshake testbench
`timescale 1ns/1ps
module reset_ports_tb;
  import bve_tb_pkg::*;

  localparam real CLK_PERIOD_NS = 12.5;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real RING_PHASE_NS = 13.7;
  localparam int  DRAIN_CYCLES = 256;
  localparam longint WAIT_CYCLES = 40000;
  localparam longint RING_WAIT_CYCLES = 4000;
  localparam int  SHOWN_ERRORS = 30;
  localparam int  ORDER_RANDOM = 0;
  localparam logic [7:0] NODE = 8'h05;
  localparam string CASE_FOLDER = "tests/cases/tiny/";

  // Clocks
  logic   clk = 1'b0;
  logic   ring_clk = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;

  initial begin
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  // Offset ring_clk by a phase that no clk edge shares
  initial begin
    #(RING_PHASE_NS);
    ring_clk = 1'b1;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Design ports
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         fs_req_valid;
  logic [27:0]  fs_req_addr;
  logic [3:0]   fs_req_tag;
  logic         fs_req_ready;
  logic         fs_rsp_valid;
  logic [3:0]   fs_rsp_tag;
  logic [127:0] fs_rsp_data;
  logic         fs_rsp_ready;
  logic         fld_valid;
  logic [31:0]  fld_data;
  logic         fld_ready = 1'b0;
  logic         frame_start = 1'b0;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         scan_en = 1'b0;

  ifrane_bve dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fs_req_valid   (fs_req_valid),
    .fs_req_addr    (fs_req_addr),
    .fs_req_tag     (fs_req_tag),
    .fs_req_ready   (fs_req_ready),
    .fs_rsp_valid   (fs_rsp_valid),
    .fs_rsp_tag     (fs_rsp_tag),
    .fs_rsp_data    (fs_rsp_data),
    .fs_rsp_ready   (fs_rsp_ready),
    .fld_valid      (fld_valid),
    .fld_data       (fld_data),
    .fld_ready      (fld_ready),
    .frame_start    (frame_start),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en)
  );

  // Reset phases of rst_n, as the frame-store model needs them
  int  low_edges = 0;
  int  high_edges = 0;
  bit  reset_at_edge = 1'b0;
  bit  port_quiet = 1'b0;
  bit  request_block = 1'b0;
  bit  requests_allowed = 1'b0;
  bit  checks_armed = 1'b0;

  bve_tb_frame_store frame_store (
    .clk              (clk),
    .cycle            (cycle),
    .fs_req_valid     (fs_req_valid),
    .fs_req_addr      (fs_req_addr),
    .fs_req_tag       (fs_req_tag),
    .fs_req_ready     (fs_req_ready),
    .fs_rsp_valid     (fs_rsp_valid),
    .fs_rsp_tag       (fs_rsp_tag),
    .fs_rsp_data      (fs_rsp_data),
    .fs_rsp_ready     (fs_rsp_ready),
    .requests_allowed (requests_allowed),
    .port_quiet       (port_quiet),
    .checks_armed     (checks_armed)
  );

  // The ring master keeps its own reset for its model of the node. The pin itself is
  // driven here, at a random moment within the same ring_clk cycle, which the node
  // cannot tell apart because it samples the pin only at ring_clk edges.
  logic model_ring_rst_n;

  bve_tb_ring_master ring (
    .ring_clk       (ring_clk),
    .cycle          (cycle),
    .ring_rst_n     (model_ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // Run state
  bve_tb_random random = new(64'h5e7);
  int           errors = 0;
  logic [39:0]  config_entries [$];
  bit           fld_hold = 1'b0;
  bit           start_request = 1'b0;
  bit           auto_starts = 1'b0;
  bit           case_committed = 1'b0;
  longint       next_auto_start = 0;
  longint       field_words = 0;
  longint       frame_starts = 0;
  bit           configure_request = 1'b0;
  longint       commit_serial = -1;
  bit           write_sixth [longint];
  int           clk_resets_planned = 50;
  int           ring_resets_planned = 50;
  longint       watchdog_cycles = 0;

  task automatic error(string text);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, text);
    else if (errors == SHOWN_ERRORS + 1)
      $display("ERROR cycle %0d: further errors are counted, not shown", cycle);
  endtask

  function automatic int all_errors();
    return errors + frame_store.errors + ring.errors;
  endfunction

  // Track rst_n at clk edges
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      if (!reset_at_edge)
        low_edges = 0;
      low_edges++;
      high_edges = 0;
      reset_at_edge = 1'b1;
    end else begin
      if (high_edges < 1000000)
        high_edges++;
      reset_at_edge = 1'b0;
    end
    port_quiet = low_edges >= 2 && (!rst_n || high_edges <= 2);
    request_block = port_quiet || (rst_n && low_edges >= 2 && high_edges <= DRAIN_CYCLES + 1);
    requests_allowed = !request_block;
    if (port_quiet)
      checks_armed = 1'b1;
    if (cycle >= watchdog_cycles)
      finish_run($sformatf("watchdog: still running after %0d cycles", cycle));
  end

  always @(posedge ring_clk)
    ring_cycle = ring_cycle + 1;

  // Drive fld_ready and count field words
  always @(negedge clk) begin
    fld_ready = checks_armed && !fld_hold;
    if (fld_valid && fld_ready)
      field_words++;
  end

  // Drive frame_start
  // Frame starts come faster than a frame ends, so the block always has one held and
  // the ports stay busy.
  always @(negedge clk) begin
    if (frame_start) begin
      frame_start = 1'b0;
    end else if (start_request || (auto_starts && rst_n && case_committed && cycle >= next_auto_start)) begin
      frame_start = 1'b1;
      start_request = 1'b0;
      frame_starts++;
      next_auto_start = cycle + longint'(random.range(300, 900));
    end
  end

  // Sample the ports and the internal resets as they stand just before each edge
  clocking clk_edge @(posedge clk);
    input reset_n = dut.reset_n;
    input rst_n;
    input fs_req_valid;
    input fs_req_ready;
    input fs_rsp_valid;
    input fs_rsp_ready;
    input fld_valid;
    input fld_ready;
  endclocking

  clocking ring_edge @(posedge ring_clk);
    input reset_n = dut.ring_reset_n;
    input ring_rst_n;
    input ring_out_frame;
    input write_strobe = dut.u_ring.write_strobe;
  endclocking

  // Counts by edge after the pin falls (first, second) and in reset
  string      clk_ports [3] = '{"fs_req", "fs_rsp", "fld"};
  string      ring_ports [2] = '{"ring_out_frame byte", "register write"};
  int         clk_low_edges = 0;
  bit         clk_armed = 1'b0;
  bit         clk_counting = 1'b0;
  int         clk_at_edge [2][3];
  int         clk_in_reset [3];
  logic [2:0] clk_seen [2];
  int         ring_low_edges = 0;
  bit         ring_armed = 1'b0;
  bit         ring_counting = 1'b0;
  int         ring_at_edge [2][2];
  int         ring_in_reset [2];
  logic [1:0] ring_seen [2];

  initial begin
    for (int position = 0; position < 2; position++) begin
      for (int port = 0; port < 3; port++)
        clk_at_edge[position][port] = 0;
      for (int port = 0; port < 2; port++)
        ring_at_edge[position][port] = 0;
      clk_seen[position] = '0;
      ring_seen[position] = '0;
    end
    for (int port = 0; port < 3; port++)
      clk_in_reset[port] = 0;
    for (int port = 0; port < 2; port++)
      ring_in_reset[port] = 0;
  end

  function automatic string pin_phase(string pin, int low_edges);
    if (low_edges == 0)
      return {pin, " high at this edge"};
    return $sformatf("edge %0d after %s fell", low_edges, pin);
  endfunction

  // Check every clk edge
  always @(clk_edge) begin
    logic [2:0] moved;
    moved[0] = clk_edge.fs_req_valid & clk_edge.fs_req_ready;
    moved[1] = clk_edge.fs_rsp_valid & clk_edge.fs_rsp_ready;
    moved[2] = clk_edge.fld_valid & clk_edge.fld_ready;
    clk_low_edges = clk_edge.rst_n ? 0 : clk_low_edges + 1;
    if (clk_low_edges >= 2)
      clk_armed = 1'b1;
    if (clk_armed && !clk_edge.reset_n && moved != 0) begin
      for (int port = 0; port < 3; port++) begin
        if (moved[port]) begin
          clk_in_reset[port]++;
          error($sformatf("%s transfers at a clk edge while reset_n is low (%s)", clk_ports[port],
                          pin_phase("rst_n", clk_low_edges)));
        end
      end
    end
    if (clk_counting && (clk_low_edges == 1 || clk_low_edges == 2)) begin
      clk_seen[clk_low_edges - 1] = moved;
      for (int port = 0; port < 3; port++) begin
        if (moved[port])
          clk_at_edge[clk_low_edges - 1][port]++;
      end
    end
  end

  // Check every ring_clk edge
  always @(ring_edge) begin
    logic [1:0] moved;
    moved[0] = ring_edge.ring_out_frame;
    moved[1] = ring_edge.write_strobe;
    ring_low_edges = ring_edge.ring_rst_n ? 0 : ring_low_edges + 1;
    if (ring_low_edges >= 2)
      ring_armed = 1'b1;
    if (ring_armed && !ring_edge.reset_n && moved != 0) begin
      for (int port = 0; port < 2; port++) begin
        if (moved[port]) begin
          ring_in_reset[port]++;
          error($sformatf("%s at a ring_clk edge while ring_reset_n is low (%s)", ring_ports[port],
                          pin_phase("ring_rst_n", ring_low_edges)));
        end
      end
    end
    if (ring_counting && (ring_low_edges == 1 || ring_low_edges == 2)) begin
      ring_seen[ring_low_edges - 1] = moved;
      for (int port = 0; port < 2; port++) begin
        if (moved[port])
          ring_at_edge[ring_low_edges - 1][port]++;
      end
    end
  end

  task automatic wait_clk(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Change a pin at a random moment of the clock cycle that has just begun
  task automatic clk_pin(bit value, output real offset_ns);
    offset_ns = real'(random.range(100, 12400)) / 1000.0;
    #(offset_ns);
    rst_n = value;
  endtask

  task automatic ring_pin(bit value, output real offset_ns);
    fork
      ring.set_reset(value);
    join_none
    offset_ns = real'(random.range(100, 49900)) / 1000.0;
    #(offset_ns);
    ring_rst_n = value;
  endtask

  function automatic string list_moved(logic [2:0] moved, int ports);
    string text;
    text = "";
    for (int port = 0; port < ports; port++) begin
      if (moved[port])
        text = {text, text == "" ? "" : ", ", ports == 3 ? clk_ports[port] : ring_ports[port]};
    end
    return text == "" ? "none" : text;
  endfunction

  // Read the case's register writes
  task automatic read_config();
    string       path;
    string       line;
    int          file;
    logic [39:0] entry;
    bit          ended;
    path = {CASE_FOLDER, "config.hex"};
    file = $fopen(path, "r");
    if (file == 0)
      finish_run({"cannot open ", path});
    ended = 0;
    while (!$feof(file) && !ended) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 10 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", entry) != 1)
        continue;
      if (entry == 40'hff_ffff_ffff)
        ended = 1;
      else
        config_entries.push_back(entry);
    end
    $fclose(file);
    if (!ended || config_entries.size() == 0 || config_entries[$][38:32] != COMMIT)
      finish_run({path, " does not end with a write to COMMIT and the terminating line"});
  endtask

  // Queue ring frames without a pause
  // Writes go to THRESHOLD, PENALTY, COMMIT and the case's own register values, so
  // that every committed set keeps the case's geometry.
  task automatic ring_traffic();
    logic [6:0]  read_addresses [$];
    logic [7:0]  bytes [$];
    logic [6:0]  address;
    logic [31:0] data;
    logic [39:0] entry;
    longint      last;
    int          gap;
    int          choice;
    read_addresses = '{7'h00, 7'h01, 7'h02, 7'h03, 7'h04, 7'h05, 7'h10, 7'h11, 7'h12, 7'h13, 7'h14,
                       7'h18, 7'h19, 7'h1a, 7'h1b, 7'h1c, 7'h20, 7'h21, 7'h22, 7'h23, 7'h24, 7'h7f};
    forever begin
      if (configure_request) begin
        foreach (config_entries[position]) begin
          last = ring.queue_write(config_entries[position][38:32], config_entries[position][31:0]);
          write_sixth[last] = 1;
        end
        commit_serial = last;
        configure_request = 1'b0;
      end else begin
        gap = random.range(1, 2);
        choice = random.below(10);
        if (choice < 4) begin
          address = read_addresses[random.below(read_addresses.size())];
          bytes = '{NODE, {1'b0, address}, 8'(random.below(256)), 8'(random.below(256)), 8'(random.below(256)),
                    8'(random.below(256))};
        end else begin
          if (choice < 7) begin
            address = random.chance(500) ? THRESHOLD : PENALTY;
            data = 32'(random.next());
          end else if (choice < 9) begin
            entry = config_entries[random.below(config_entries.size())];
            address = entry[38:32];
            data = entry[31:0];
          end else begin
            address = COMMIT;
            data = 32'h1;
          end
          bytes = '{NODE, {1'b1, address}, data[7:0], data[15:8], data[23:16], data[31:24]};
        end
        last = ring.queue_frame(bytes, gap);
        if (bytes[1][7])
          write_sixth[last - longint'(gap)] = 1;
      end
      while (ring.next_serial - ring.driven_serial > 16)
        @(posedge ring_clk);
    end
  endtask

  // Wait for a port to move, failing after a limit
  task automatic wait_request_burst();
    longint deadline;
    deadline = cycle + WAIT_CYCLES;
    do begin
      @(negedge clk);
      if (cycle > deadline)
        finish_run($sformatf("no request offered within %0d cycles", WAIT_CYCLES));
    end while (!fs_req_valid);
  endtask

  task automatic wait_field_word();
    longint deadline;
    deadline = cycle + WAIT_CYCLES;
    do begin
      @(negedge clk);
      if (cycle > deadline)
        finish_run($sformatf("no field word offered within %0d cycles", WAIT_CYCLES));
    end while (!fld_valid);
  endtask

  // One reset of the clk domain in mid-traffic
  task automatic clk_round(int round);
    real    fall_ns;
    real    rise_ns;
    longint fall_cycle;
    longint requests_before;
    longint deadline;
    int     low_cycles;
    int     kind;
    string  moment;

    // Choose the moment: any cycle, within a request burst, or with a field word waiting
    kind = round % 3;
    wait_clk(random.range(100, 1200));
    if (kind == 1) begin
      moment = "in a request burst";
      wait_request_burst();
      wait_clk(random.below(3));
    end else if (kind == 2) begin
      moment = "with a field word waiting";
      fld_hold = 1'b1;
      wait_field_word();
      wait_clk(random.below(4));
    end else begin
      moment = "at a random cycle";
    end

    // Drop rst_n and, for a waiting word, raise fld_ready at the first or second edge
    clk_seen[0] = '0;
    clk_seen[1] = '0;
    @(posedge clk);
    fall_cycle = cycle;
    if (kind == 2) begin
      fork
        begin
          @(negedge clk);
          repeat (random.below(2))
            @(negedge clk);
          fld_hold = 1'b0;
        end
      join_none
    end
    clk_pin(1'b0, fall_ns);

    // Hold it low, then release it with a frame start in the first cycle
    low_cycles = random.range(2, 8);
    repeat (low_cycles - 1)
      @(posedge clk);
    @(posedge clk);
    clk_pin(1'b1, rise_ns);
    start_request = 1'b1;

    // Offer the stale responses from the first drain cycle. The model holds every one of
    // them to the last cycle that the fabric's rule allows, which it can keep for only one
    // tag at a time when they were all issued together. It marks them at the negedge
    // after the second low edge, which may still be ahead.
    wait_clk(2);
    for (int tag = 0; tag < 16; tag++) begin
      if (frame_store.stale[tag])
        frame_store.due[tag] = 0;
    end
    $display("cycle %0d: rst_n reset %0d %s, fell %0.3f ns after edge %0d, low for %0d edges; first edge: %s; second edge: %s",
             cycle, round + 1, moment, fall_ns, fall_cycle, low_cycles, list_moved(clk_seen[0], 3),
             list_moved(clk_seen[1], 3));

    // Let the drain end and the new frame issue requests
    wait_clk(DRAIN_CYCLES + 1);
    requests_before = frame_store.requests;
    deadline = cycle + WAIT_CYCLES;
    while (frame_store.requests == requests_before) begin
      @(negedge clk);
      if (cycle > deadline) begin
        error($sformatf("no request within %0d cycles after the drain of rst_n reset %0d", WAIT_CYCLES, round + 1));
        break;
      end
    end
  endtask

  // One reset of the ring domain in mid-traffic
  task automatic ring_round(int round);
    real    fall_ns;
    real    rise_ns;
    longint fall_edge;
    longint seen;
    longint serial;
    longint deadline;
    int     low_cycles;
    string  moment;

    // Choose the moment: any cycle, or around the sixth byte of a write
    wait_ring(random.range(10, 80));
    if (round % 2 == 1) begin
      moment = "around a write";
      seen = ring.driven_serial;
      deadline = ring_cycle + RING_WAIT_CYCLES;
      forever begin
        @(posedge ring_clk);
        if (ring.driven_serial != seen && write_sixth.exists(ring.driven_serial))
          break;
        seen = ring.driven_serial;
        if (ring_cycle > deadline)
          finish_run($sformatf("no ring write driven within %0d ring_clk cycles", RING_WAIT_CYCLES));
      end
      repeat (random.below(2))
        @(posedge ring_clk);
    end else begin
      moment = "at a random cycle";
      @(posedge ring_clk);
    end

    // Hold frame starts until the case's registers are committed again
    case_committed = 1'b0;
    ring_seen[0] = '0;
    ring_seen[1] = '0;
    fall_edge = ring_cycle;
    ring_pin(1'b0, fall_ns);
    low_cycles = random.range(2, 6);
    repeat (low_cycles - 1)
      @(posedge ring_clk);
    @(posedge ring_clk);
    ring_pin(1'b1, rise_ns);
    $display("cycle %0d: ring_rst_n reset %0d %s, fell %0.3f ns after ring edge %0d, low for %0d edges; first edge: %s; second edge: %s",
             cycle, round + 1, moment, fall_ns, fall_edge, low_cycles, list_moved({1'b0, ring_seen[0]}, 2),
             list_moved({1'b0, ring_seen[1]}, 2));

    // Write the case's registers again and commit them
    commit_serial = -1;
    configure_request = 1'b1;
    deadline = ring_cycle + RING_WAIT_CYCLES;
    while (commit_serial < 0 || ring.checked_serial < commit_serial) begin
      @(posedge ring_clk);
      if (ring_cycle > deadline)
        finish_run($sformatf("the registers were not committed again within %0d ring_clk cycles", RING_WAIT_CYCLES));
    end
    case_committed = 1'b1;

    // Forget the writes already driven
    while (write_sixth.first(serial) != 0 && serial < ring.driven_serial)
      write_sixth.delete(serial);
  endtask

  // Pad by hand, because Verilator carries a %-22s flag over to the numbers after it
  function automatic string padded(string name);
    string text;
    text = name;
    while (text.len() < 22)
      text = {text, " "};
    return text;
  endfunction

  function automatic void show_row(string name, int first, int second, int in_reset);
    $display("  %s %12d %12d %10d", padded(name), first, second, in_reset);
  endfunction

  // Print the counts and the verdict
  task automatic finish_run(string reason);
    bit exercised;
    if (reason != "")
      error(reason);
    $display("cycle %0d: %0d requests, %0d responses (%0d stale), %0d field words, %0d frame starts", cycle,
             frame_store.requests, frame_store.responses, frame_store.stale_responses, field_words, frame_starts);
    $display("transfers by edge after rst_n falls (%0d resets)", clk_resets_planned);
    $display("  %s %12s %12s %10s", padded("port"), "first edge", "second edge", "in reset");
    for (int port = 0; port < 3; port++)
      show_row(clk_ports[port], clk_at_edge[0][port], clk_at_edge[1][port], clk_in_reset[port]);
    $display("transfers by edge after ring_rst_n falls (%0d resets)", ring_resets_planned);
    $display("  %s %12s %12s %10s", padded("port"), "first edge", "second edge", "in reset");
    for (int port = 0; port < 2; port++)
      show_row(ring_ports[port], ring_at_edge[0][port], ring_at_edge[1][port], ring_in_reset[port]);

    // Fail a run in which some port never moved at the first or second edge
    exercised = 1;
    for (int position = 0; position < 2; position++) begin
      for (int port = 0; port < 3; port++)
        exercised &= clk_at_edge[position][port] > 0;
      for (int port = 0; port < 2; port++)
        exercised &= ring_at_edge[position][port] > 0;
    end
    if (reason == "" && !exercised)
      error("some port never moved at the first or second edge after a fall, so the run does not show the case");
    $display("errors: %0d of this testbench, %0d of the frame-store model, %0d of the ring master", errors,
             frame_store.errors, ring.errors);
    if (all_errors() == 0) begin
      $display("reset_ports: PASS");
      $finish;
    end else begin
      $display("reset_ports: FAIL");
      $fatal(0);
    end
  endtask

  // Run the test
  initial begin : run
    longint unsigned seed;
    logic [31:0]     value;
    real             offset_ns;
    longint          deadline;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("clk_resets=%d", clk_resets_planned));
    void'($value$plusargs("ring_resets=%d", ring_resets_planned));
    watchdog_cycles = 50000 + 10000 * longint'(clk_resets_planned) + 2000 * longint'(ring_resets_planned);
    random = new(seed * 11 + 4);
    frame_store.seed(seed * 3 + 1);
    ring.seed(seed * 7 + 3);
    frame_store.request_pressure.set(100, 0, 0, 0);
    frame_store.set_latency(1, 1, ORDER_RANDOM);
    frame_store.load({CASE_FOLDER, "memory.hex"});
    read_config();
    $display("seed %0d, case %s, %0d register writes, %0d rst_n and %0d ring_rst_n resets", seed, CASE_FOLDER,
             config_entries.size(), clk_resets_planned, ring_resets_planned);

    // Release both domains and write the case's registers
    wait_clk(10);
    @(posedge ring_clk);
    ring_pin(1'b1, offset_ns);
    @(posedge clk);
    clk_pin(1'b1, offset_ns);
    wait_clk(DRAIN_CYCLES + 10);
    foreach (config_entries[position])
      ring.write_register(config_entries[position][38:32], config_entries[position][31:0]);
    ring.read_register(IDENTITY_ADDRESS, value);
    case_committed = 1'b1;
    $display("cycle %0d: registers written and committed over the ring", cycle);

    // Start the traffic on every port
    fork
      ring_traffic();
    join_none
    auto_starts = 1'b1;
    deadline = cycle + WAIT_CYCLES;
    while (field_words == 0 || frame_store.responses == 0) begin
      @(negedge clk);
      if (cycle > deadline)
        finish_run("the first frame moved no field word");
    end
    $display("cycle %0d: traffic on every port", cycle);

    // Reset each domain alone, the other one running
    clk_counting = 1'b1;
    for (int round = 0; round < clk_resets_planned; round++)
      clk_round(round);
    clk_counting = 1'b0;
    ring_counting = 1'b1;
    for (int round = 0; round < ring_resets_planned; round++)
      ring_round(round);
    ring_counting = 1'b0;
    wait_clk(500);
    finish_run("");
  end

endmodule
