// Register ring node and frame-start copy

module bve_ring #(
  parameter logic [7:0] NODE_ID = 8'h05
) (
  input  logic              ring_clk,
  input  logic              ring_reset_n,
  input  logic              ring_port_clear,
  input  logic [7:0]        ring_in_data,
  input  logic              ring_in_frame,
  output logic [7:0]        ring_out_data,
  output logic              ring_out_frame,
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              copy_request,
  output logic              copy_done,
  output bve_pkg::config_t  shadow,
  input  bve_pkg::status_t  status
);

  import bve_pkg::*;

  localparam logic [31:0] BLOCK_ID = 32'h42564531;
  localparam logic [2:0] POSITION_PAST = 3'd6;
  localparam logic [2:0] POSITION_DROP = 3'd7;

  typedef enum logic [1:0] {
    COPY_SETTLE,
    COPY_IDLE,
    COPY_REQUEST,
    COPY_RELEASE
  } copy_state_t;

  // Ring node
  logic [7:0]  input_data;
  logic        input_frame;
  logic [7:0]  decode_data;
  logic        decode_frame;
  logic        decode_start;
  logic [2:0]  position;
  logic [2:0]  byte_index;
  logic [2:0]  next_position;
  logic        byte_active;
  logic        addressed;
  logic        write_command;
  logic [6:0]  register_address;
  logic [31:0] read_value;
  logic [31:0] level_value;
  logic [31:0] read_word;
  logic [23:0] write_collect;
  logic [27:0] write_word;
  logic        replace;
  logic        write_strobe;

  // Register sets
  logic [11:0] staging_threshold;
  logic [9:0]  staging_penalty;
  level_config_t staging_level [3];
  config_t     staging;
  config_t     committed;
  config_t     holding;
  status_t     ring_status;
  logic        ring_in_reset;
  logic        threshold_write;
  logic        penalty_write;
  logic        commit_write;
  logic        threshold_clk;
  logic        penalty_clk;
  logic        committed_clk;
  logic        copy_clk;

  // Frame-start handshake
  logic        request;
  logic        request_synced;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic        ring_running;
  logic        copy_load;
  logic        copy_start;
  logic        copy_capture;
  logic        copy_pending;
  logic        shadow_load;
  copy_state_t copy_state;
  status_t     status_hold;
  logic        status_clk;
  logic        shadow_clk;

  // Input stages have no reset, so that a frame can start in the first cycle after
  // the ring reset. The node clears through D with the output register, so the reset
  // pin cannot change the bytes that leave at the first edge after it falls.
  always_ff @(posedge ring_clk) begin
    input_data <= ring_in_data;
    input_frame <= ring_in_frame;
    decode_data <= input_data;
    decode_frame <= input_frame;
    decode_start <= input_frame & ~decode_frame;
  end

  // Number the bytes of a frame and drop a frame that began in reset
  always_comb begin
    if (decode_start) begin
      byte_index = ring_port_clear ? POSITION_DROP : 3'd0;
    end else begin
      byte_index = position;
    end
  end

  assign next_position = (byte_index < POSITION_PAST) ? byte_index + 3'd1 : byte_index;
  assign byte_active = decode_frame & (byte_index != POSITION_DROP);

  always_ff @(posedge ring_clk) begin
    if (ring_port_clear) begin
      position <= POSITION_DROP;
    end else if (decode_frame) begin
      position <= next_position;
    end
  end

  // Keep the node match from byte 0
  always_ff @(posedge ring_clk) begin
    if (byte_active && byte_index == 3'd0) begin
      addressed <= (decode_data == NODE_ID);
    end
  end

  // Keep the command from byte 1
  always_ff @(posedge ring_clk) begin
    if (byte_active && byte_index == 3'd1) begin
      write_command <= decode_data[7];
      register_address <= decode_data[6:0];
    end
  end

  // Read the staging set at byte 1, then shift it out over bytes 2 to 5
  assign replace = byte_active & addressed & ~write_command & (byte_index >= 3'd2) & (byte_index <= 3'd5);

  always_ff @(posedge ring_clk) begin
    if (byte_active && addressed && byte_index == 3'd1) begin
      read_word <= read_value;
    end else if (replace) begin
      read_word <= {8'd0, read_word[31:8]};
    end
  end

  // Collect write bytes 2 to 4; byte 5 completes the word
  always_ff @(posedge ring_clk) begin
    if (byte_active && byte_index >= 3'd2 && byte_index <= 3'd4) begin
      write_collect <= {decode_data, write_collect[23:8]};
    end
  end

  assign write_word = {decode_data[3:0], write_collect};
  assign write_strobe = byte_active & addressed & write_command & (byte_index == 3'd5);

  // Output register
  always_ff @(posedge ring_clk) begin
    if (ring_port_clear) begin
      ring_out_frame <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_frame <= byte_active;
      ring_out_data <= replace ? read_word[7:0] : decode_data;
    end
  end

  // Register read
  always_comb begin
    level_value = 32'd0;
    for (int k = 0; k < 3; k++) begin
      if (decode_data[6:3] == 4'(k + 2)) begin
        case (decode_data[2:0])
          3'd0: level_value = {4'd0, staging.level[k].cur_base};
          3'd1: level_value = {4'd0, staging.level[k].ref_base};
          3'd2: level_value = {4'd0, staging.level[k].occ_base};
          3'd3: level_value = {7'd0, staging.level[k].height, 7'd0, staging.level[k].width};
          3'd4: level_value = {24'd0, staging.level[k].pitch};
          default: level_value = 32'd0;
        endcase
      end
    end
  end

  always_comb begin
    case (decode_data[6:0])
      7'h00: read_value = BLOCK_ID;
      7'h02: read_value = {7'd0, ring_status.running, ring_status.overruns, ring_status.frames};
      7'h03: read_value = {20'd0, staging.threshold};
      7'h04: read_value = {22'd0, staging.penalty};
      default: read_value = level_value;
    endcase
  end

  // Register write decode
  assign commit_write = write_strobe & (register_address == 7'h01);
  assign threshold_write = write_strobe & (register_address == 7'h03);
  assign penalty_write = write_strobe & (register_address == 7'h04);

  // The register sets have no reset pin. Their clock gates stay open while the ring
  // domain is in reset, so they take the reset values at every ring_clk edge.
  assign ring_in_reset = ~ring_reset_n;

  // Staging threshold and penalty
  bve_clock_gate u_gate_threshold (
    .clk(ring_clk),
    .enable(threshold_write | ring_in_reset),
    .scan_en(scan_en),
    .gated_clk(threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (ring_in_reset) begin
      staging_threshold <= CONFIG_RESET.threshold;
    end else begin
      staging_threshold <= write_word[11:0];
    end
  end

  bve_clock_gate u_gate_penalty (
    .clk(ring_clk),
    .enable(penalty_write | ring_in_reset),
    .scan_en(scan_en),
    .gated_clk(penalty_clk)
  );

  always_ff @(posedge penalty_clk) begin
    if (ring_in_reset) begin
      staging_penalty <= CONFIG_RESET.penalty;
    end else begin
      staging_penalty <= write_word[9:0];
    end
  end

  // Staging level registers
  for (genvar k = 0; k < 3; k++) begin : gen_level
    logic [27:0] cur_base;
    logic [27:0] ref_base;
    logic [27:0] occ_base;
    logic [8:0]  width;
    logic [8:0]  height;
    logic [7:0]  pitch;
    logic        level_write;
    logic        cur_base_clk;
    logic        ref_base_clk;
    logic        occ_base_clk;
    logic        geometry_clk;
    logic        pitch_clk;

    assign level_write = write_strobe & (register_address[6:3] == 4'(k + 2));

    bve_clock_gate u_gate_cur_base (
      .clk(ring_clk),
      .enable((level_write && register_address[2:0] == 3'd0) || ring_in_reset),
      .scan_en(scan_en),
      .gated_clk(cur_base_clk)
    );

    always_ff @(posedge cur_base_clk) begin
      if (ring_in_reset) begin
        cur_base <= CONFIG_RESET.level[k].cur_base;
      end else begin
        cur_base <= write_word;
      end
    end

    bve_clock_gate u_gate_ref_base (
      .clk(ring_clk),
      .enable((level_write && register_address[2:0] == 3'd1) || ring_in_reset),
      .scan_en(scan_en),
      .gated_clk(ref_base_clk)
    );

    always_ff @(posedge ref_base_clk) begin
      if (ring_in_reset) begin
        ref_base <= CONFIG_RESET.level[k].ref_base;
      end else begin
        ref_base <= write_word;
      end
    end

    bve_clock_gate u_gate_occ_base (
      .clk(ring_clk),
      .enable((level_write && register_address[2:0] == 3'd2) || ring_in_reset),
      .scan_en(scan_en),
      .gated_clk(occ_base_clk)
    );

    always_ff @(posedge occ_base_clk) begin
      if (ring_in_reset) begin
        occ_base <= CONFIG_RESET.level[k].occ_base;
      end else begin
        occ_base <= write_word;
      end
    end

    bve_clock_gate u_gate_geometry (
      .clk(ring_clk),
      .enable((level_write && register_address[2:0] == 3'd3) || ring_in_reset),
      .scan_en(scan_en),
      .gated_clk(geometry_clk)
    );

    always_ff @(posedge geometry_clk) begin
      if (ring_in_reset) begin
        width <= CONFIG_RESET.level[k].width;
        height <= CONFIG_RESET.level[k].height;
      end else begin
        width <= write_word[8:0];
        height <= write_word[24:16];
      end
    end

    bve_clock_gate u_gate_pitch (
      .clk(ring_clk),
      .enable((level_write && register_address[2:0] == 3'd4) || ring_in_reset),
      .scan_en(scan_en),
      .gated_clk(pitch_clk)
    );

    always_ff @(posedge pitch_clk) begin
      if (ring_in_reset) begin
        pitch <= CONFIG_RESET.level[k].pitch;
      end else begin
        pitch <= write_word[7:0];
      end
    end

    assign staging_level[k] = '{
      cur_base: cur_base,
      ref_base: ref_base,
      occ_base: occ_base,
      width: width,
      height: height,
      pitch: pitch
    };
  end

  // Staging set as one word
  always_comb begin
    staging.threshold = staging_threshold;
    staging.penalty = staging_penalty;
    for (int k = 0; k < 3; k++) begin
      staging.level[k] = staging_level[k];
    end
  end

  // Commit the whole staging set in one cycle
  bve_clock_gate u_gate_committed (
    .clk(ring_clk),
    .enable(commit_write | ring_in_reset),
    .scan_en(scan_en),
    .gated_clk(committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (ring_in_reset) begin
      committed <= CONFIG_RESET;
    end else begin
      committed <= staging;
    end
  end

  // Ring side of the handshake
  bve_sync u_sync_request (
    .clk(ring_clk),
    .reset_n(ring_reset_n),
    .d(request),
    .q(request_synced)
  );

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  assign copy_load = request_synced & ~acknowledge;

  // Load the holding register from the committed set on a new request. It has no
  // reset and loads nothing in reset, so a ring reset cannot change it while the clk
  // side samples it.
  bve_clock_gate u_gate_copy (
    .clk(ring_clk),
    .enable(copy_load),
    .scan_en(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    holding <= committed;
  end

  // Take STATUS with the same request
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_status <= '0;
    end else if (copy_load) begin
      ring_status <= status_hold;
    end
  end

  // Clk side of the handshake
  bve_sync u_sync_acknowledge (
    .clk(clk),
    .reset_n(1'b1),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  // Bring in the ring domain's own reset rather than the pin. It lasts at least a
  // ring_clk cycle, and a pin pulse that no ring_clk edge samples resets nothing, so
  // the clk side always sees it before the ring side can answer a request again.
  bve_sync u_sync_ring_reset (
    .clk(clk),
    .reset_n(1'b1),
    .d(ring_reset_n),
    .q(ring_running)
  );

  assign copy_start = (copy_state == COPY_IDLE) & (copy_request | copy_pending) & ring_running;
  assign copy_capture = (copy_state == COPY_REQUEST) & acknowledge_synced & ring_running;

  // The request has no reset, so that a clk reset lets a handshake in flight finish
  // normally. Cutting it could leave an acknowledge that a later request would take for
  // its own. It falls on the acknowledge, or while the ring domain is in reset.
  always_ff @(posedge clk) begin
    request <= copy_start | (request & ~acknowledge_synced & ring_running);
  end

  // The reset state lets an interrupted handshake finish without a capture
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      copy_state <= COPY_SETTLE;
      copy_pending <= 1'b0;
      copy_done <= 1'b0;
    end else begin
      copy_done <= 1'b0;
      case (copy_state)
        COPY_SETTLE: begin
          copy_pending <= copy_pending | copy_request;
          if (!request && !acknowledge_synced) begin
            copy_state <= COPY_IDLE;
          end
        end
        COPY_IDLE: begin
          copy_pending <= 1'b0;
          if (copy_start) begin
            copy_state <= COPY_REQUEST;
          end else if (copy_request || copy_pending) begin
            copy_done <= 1'b1;
          end
        end
        COPY_REQUEST: begin
          copy_pending <= copy_pending | copy_request;
          if (!ring_running || acknowledge_synced) begin
            copy_state <= COPY_RELEASE;
          end
        end
        default: begin
          copy_pending <= copy_pending | copy_request;
          if (!acknowledge_synced) begin
            copy_done <= 1'b1;
            copy_state <= COPY_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the status for the ring side from the start of the handshake
  bve_clock_gate u_gate_status (
    .clk(clk),
    .enable(copy_start),
    .scan_en(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_hold <= status;
  end

  // Shadow copy, taken only on an acknowledge while the ring domain runs
  // Like the register sets it has no reset pin, and its gate opens in reset.
  assign shadow_load = copy_capture | ~reset_n;

  bve_clock_gate u_gate_shadow (
    .clk(clk),
    .enable(shadow_load),
    .scan_en(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!reset_n) begin
      shadow <= CONFIG_RESET;
    end else begin
      shadow <= holding;
    end
  end

endmodule
