// Four-state reset check on a netlist
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam integer DRAIN_CYCLES = 256;
  localparam integer MOST_ERRORS = 20;
  localparam integer PROGRESS_CYCLES = 1000;
  localparam integer SETTLE_CYCLES = 200;
  localparam integer RING_BYTES = 5 * 6;

  // Frame geometry written over the ring
  // Every level has the smallest valid width and three, two and one block rows, so
  // that one frame runs every level and the field output in about 10,000 cycles.
  localparam [8:0] LEVEL0_WIDTH = 9'd32;
  localparam [8:0] LEVEL0_HEIGHT = 9'd24;
  localparam [8:0] LEVEL1_WIDTH = 9'd32;
  localparam [8:0] LEVEL1_HEIGHT = 9'd16;
  localparam [8:0] LEVEL2_WIDTH = 9'd32;
  localparam [8:0] LEVEL2_HEIGHT = 9'd8;
  localparam integer FIELD_WORDS = ((LEVEL0_WIDTH + 7) / 8) * ((LEVEL0_HEIGHT + 7) / 8);
  localparam integer FRAME_CYCLES_MOST = 20000;

  // Bound the first request after the drain
  // The frame-start handshake is a four-phase exchange with the ring domain. Each of
  // its two round trips takes at most four ring_clk and three clk cycles (38 clk for
  // both), and the first band fetch adds a few more, so 64 clk cycles leave room.
  localparam integer START_MARGIN = 64;

  reg          clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          ring_rst_n = 1'b0;
  reg          fs_req_ready = 1'b1;
  reg          fs_rsp_valid = 1'b0;
  reg  [3:0]   fs_rsp_tag = 4'd0;
  reg  [127:0] fs_rsp_data = 128'd0;
  reg          fld_ready = 1'b1;
  reg          frame_start = 1'b0;
  reg  [7:0]   ring_in_data = 8'd0;
  reg          ring_in_frame = 1'b0;
  reg          scan_en = 1'b0;
  wire         fs_req_valid;
  wire [27:0]  fs_req_addr;
  wire [3:0]   fs_req_tag;
  wire         fs_rsp_ready;
  wire         fld_valid;
  wire [31:0]  fld_data;
  wire [7:0]   ring_out_data;
  wire         ring_out_frame;

  integer      cycle = 0;
  integer      errors = 0;
  reg          checking = 1'b0;
  integer      leave_cycle = -1;
  integer      start_cycle = -1;
  integer      first_request_cycle = -1;
  integer      requests = 0;
  integer      responses = 0;
  integer      field_words = 0;
  integer      ring_bytes = 0;

  // Clocks
  // ring_clk is offset so that none of its edges meets a clk edge.
  always #6.25 clk = ~clk;

  initial begin
    #13.7;
    forever #25 ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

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

  task report_error;
    input string text;
    begin
      errors = errors + 1;
      if (errors <= MOST_ERRORS) begin
        $display("ERROR clk cycle %0d: %0s", cycle, text);
      end
    end
  endtask

  // Fabric model
  // Every request is answered 3 to 10 cycles after its transfer, so responses overtake
  // each other. The data is a hash of the address, so every word is known.
  reg          outstanding [0:15];
  reg  [27:0]  outstanding_addr [0:15];
  integer      outstanding_due [0:15];
  reg          response_taken = 1'b0;
  integer      tag;
  integer      pick;

  initial begin
    for (tag = 0; tag < 16; tag = tag + 1) begin
      outstanding[tag] = 1'b0;
    end
  end

  function [127:0] word_data;
    input [27:0] address;
    integer k;
    reg [31:0] mixed;
    begin
      for (k = 0; k < 4; k = k + 1) begin
        mixed = {4'd0, address} * 32'h9e3779b1 + k * 32'h7f4a7c15;
        word_data[32*k +: 32] = mixed ^ (mixed >> 15);
      end
    end
  endfunction

  // Drive the inputs at the falling edge
  // Outputs hold until the next rising edge, so valid and ready as they stand here
  // decide the transfer at that edge.
  always @(negedge clk) begin
    fs_req_ready = (cycle % 7) != 5;
    fld_ready = (cycle % 3) != 1;

    // take a request
    // An unknown request is left to the output check and is never answered.
    if (fs_req_valid === 1'b1 && fs_req_ready) begin
      if (^{fs_req_addr, fs_req_tag} !== 1'bx) begin
        if (outstanding[fs_req_tag]) begin
          report_error("request tag issued again before its response");
        end
        outstanding[fs_req_tag] = 1'b1;
        outstanding_addr[fs_req_tag] = fs_req_addr;
        outstanding_due[fs_req_tag] = cycle + 3 + ((fs_req_addr ^ fs_req_tag) & 7);
      end
      if (first_request_cycle < 0) begin
        first_request_cycle = cycle + 1;
      end
      requests = requests + 1;
    end

    // retire the response taken at the last edge
    if (response_taken) begin
      outstanding[fs_rsp_tag] = 1'b0;
      fs_rsp_valid = 1'b0;
      responses = responses + 1;
    end

    // offer the lowest due tag
    if (!fs_rsp_valid) begin
      pick = -1;
      for (tag = 15; tag >= 0; tag = tag - 1) begin
        if (outstanding[tag] && outstanding_due[tag] <= cycle) begin
          pick = tag;
        end
      end
      if (pick >= 0) begin
        fs_rsp_valid = 1'b1;
        fs_rsp_tag = pick;
        fs_rsp_data = word_data(outstanding_addr[pick]);
      end
    end
    response_taken = fs_rsp_valid && fs_rsp_ready === 1'b1;

    // accept a field word
    if (fld_valid === 1'b1 && fld_ready) begin
      if (field_words == 0 && fld_data[30] !== 1'b1) begin
        report_error("first field word of the frame has first clear");
      end
      field_words = field_words + 1;
    end
  end

  // Check the outputs every clk cycle
  // ring_out_frame and ring_out_data change only at ring_clk edges, so four checks a
  // ring_clk cycle see each of their values.
  always @(negedge clk) begin
    if (checking) begin
      if (^{fs_req_valid, fs_rsp_ready, fld_valid, ring_out_frame} === 1'bx) begin
        report_error($sformatf("control output unknown: fs_req_valid %b fs_rsp_ready %b fld_valid %b ring_out_frame %b",
                               fs_req_valid, fs_rsp_ready, fld_valid, ring_out_frame));
      end
      if (fs_req_valid === 1'b1 && ^{fs_req_addr, fs_req_tag} === 1'bx) begin
        report_error($sformatf("request unknown while valid: fs_req_addr %h fs_req_tag %b", fs_req_addr, fs_req_tag));
      end
      if (fld_valid === 1'b1 && ^fld_data === 1'bx) begin
        report_error($sformatf("field word unknown while valid: fld_data %h", fld_data));
      end
      if (ring_out_frame === 1'b1 && ^ring_out_data === 1'bx) begin
        report_error($sformatf("ring byte unknown in a ring frame: ring_out_data %b", ring_out_data));
      end
      if (fs_req_valid === 1'b1 && (leave_cycle < 0 || cycle < leave_cycle + DRAIN_CYCLES)) begin
        report_error("request during reset or the drain");
      end
    end
  end

  // Count bytes passed on by the ring node
  always @(posedge ring_clk) begin
    if (ring_out_frame === 1'b1) begin
      ring_bytes = ring_bytes + 1;
    end
  end

  // Send one ring frame to this node
  task ring_frame;
    input        write;
    input [6:0]  address;
    input [31:0] value;
    integer k;
    begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = 8'h05;
      @(negedge ring_clk);
      ring_in_data = {write, address};
      for (k = 0; k < 4; k = k + 1) begin
        @(negedge ring_clk);
        ring_in_data = value[8*k +: 8];
      end
      @(negedge ring_clk);
      ring_in_frame = 1'b0;
      ring_in_data = 8'd0;
    end
  endtask

  initial begin
    // hold both resets low with both clocks running
    // The reset synchronizers have no reset of their own, so they need clock edges
    // to pass the low pins on. Checks begin once both domains have had three edges.
    $display("reset_xcheck: both resets low, clocks running");
    repeat (3) @(posedge ring_clk);
    checking = 1'b1;
    repeat (5) @(posedge ring_clk);
    $display("reset_xcheck: resets held low to clk cycle %0d, %0d errors", cycle, errors);

    // release both resets between clock edges
    #10;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    leave_cycle = cycle + 2;
    $display("reset_xcheck: resets released, clk domain leaves reset at cycle %0d", leave_cycle);

    // set a small frame over the ring during the drain
    ring_frame(1'b1, 7'h13, {7'd0, LEVEL0_HEIGHT, 7'd0, LEVEL0_WIDTH});
    ring_frame(1'b1, 7'h1b, {7'd0, LEVEL1_HEIGHT, 7'd0, LEVEL1_WIDTH});
    ring_frame(1'b1, 7'h23, {7'd0, LEVEL2_HEIGHT, 7'd0, LEVEL2_WIDTH});
    ring_frame(1'b1, 7'h01, 32'd0);
    ring_frame(1'b0, 7'h13, 32'd0);
    $display("reset_xcheck: geometry %0dx%0d, %0dx%0d, %0dx%0d committed over the ring at cycle %0d",
             LEVEL0_WIDTH, LEVEL0_HEIGHT, LEVEL1_WIDTH, LEVEL1_HEIGHT, LEVEL2_WIDTH, LEVEL2_HEIGHT, cycle);

    // pulse a frame start within the drain, so that it is held until the drain ends
    @(negedge clk);
    frame_start = 1'b1;
    start_cycle = cycle + 1;
    @(negedge clk);
    frame_start = 1'b0;
    if (start_cycle >= leave_cycle + DRAIN_CYCLES) begin
      report_error("frame start came after the drain");
    end
    $display("reset_xcheck: frame start at cycle %0d", start_cycle);

    // wait for the first request
    while (first_request_cycle < 0 && cycle < leave_cycle + DRAIN_CYCLES + START_MARGIN) begin
      @(negedge clk);
    end
    if (first_request_cycle < 0) begin
      report_error("no request within the drain and the start margin");
    end else begin
      $display("reset_xcheck: first request at cycle %0d, %0d cycles after the drain ended",
               first_request_cycle, first_request_cycle - leave_cycle - DRAIN_CYCLES);
    end

    // run the frame until its last field word
    while (field_words < FIELD_WORDS && cycle < start_cycle + FRAME_CYCLES_MOST) begin
      @(negedge clk);
      if (cycle % PROGRESS_CYCLES == 0) begin
        $display("reset_xcheck: cycle %0d, %0d requests, %0d responses, %0d field words, %0d errors",
                 cycle, requests, responses, field_words, errors);
        $fflush;
      end
    end
    if (field_words < FIELD_WORDS) begin
      report_error("frame did not deliver its field words in time");
    end
    $display("reset_xcheck: %0d of %0d field words by cycle %0d", field_words, FIELD_WORDS, cycle);

    // keep checking while the frame ends
    repeat (SETTLE_CYCLES) @(negedge clk);
    if (requests != responses || ring_bytes != RING_BYTES) begin
      report_error($sformatf("%0d requests against %0d responses, %0d of %0d ring bytes passed on",
                             requests, responses, ring_bytes, RING_BYTES));
    end

    if (errors == 0) begin
      $display("reset_xcheck: PASS, no unknown output in %0d clk cycles through reset and one frame (%0d requests, %0d field words)",
               cycle, requests, field_words);
    end else begin
      $display("reset_xcheck: FAIL, %0d errors", errors);
    end
    $finish(0);
  end

endmodule
