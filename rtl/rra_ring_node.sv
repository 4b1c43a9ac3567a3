module rra_ring_node #(
  parameter bit TOP_NODE = 1'b0,
  localparam int DESTS = TOP_NODE ? 1 : 3
) (
  // ring
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [31:0]            ring_out_data,

  // destinations
  input  logic [DESTS-1:0]       dest_clk,
  input  logic [DESTS-1:0]       dest_rst_n,
  input  logic [DESTS-1:0]       dest_ring_rst_n,
  input  logic [15:0]            status_events,
  output logic [DESTS-1:0]       dest_cfg_valid,
  output logic [DESTS-1:0][15:0] dest_config
);

  typedef enum logic [1:0] {
    OP_NONE,
    OP_READBACK,
    OP_REFRESH,
    OP_HOST
  } op_t;

  // frame fields
  logic        frame_held;
  logic        frame_write;
  logic [7:0]  frame_address;
  logic [15:0] frame_data;

  // links to the destinations
  op_t               op;
  logic              op_write;
  logic [15:0]       op_clear;
  logic [DESTS-1:0]  pending;
  logic [DESTS-1:0]  dest_up;
  logic [DESTS-1:0]  link_done;
  logic [DESTS-1:0]  answer_valid;
  logic [DESTS-1:0][15:0] answer_config;
  logic [DESTS-1:0][15:0] answer_status;

  assign dest_up = dest_ring_rst_n;

  // register file
  logic             address_known;
  logic             address_writable;
  logic             address_status;
  logic [15:0]      read_value;
  logic [DESTS-1:0] write_targets;
  logic             store_write;
  logic [DESTS-1:0] readback_take;

  assign readback_take = (op == OP_READBACK) ? (link_done & dest_up & answer_valid) : '0;

  if (TOP_NODE) begin : g_top
    logic [3:0]  attempt_limit;
    logic [3:0]  config_answer;
    logic [15:0] status_answer;

    always_comb begin
      address_known = 1'b1;
      address_writable = 1'b0;
      address_status = 1'b0;
      read_value = 16'h0000;
      write_targets = 1'b0;
      case (frame_address)
        8'h00: begin
          address_writable = 1'b1;
          read_value = {12'h000, attempt_limit};
          write_targets = 1'b1;
        end
        8'h03: begin
          address_status = 1'b1;
          write_targets = 1'b1;
        end
        8'h04: read_value = 16'h0000;
        default: address_known = 1'b0;
      endcase
    end

    always_ff @(posedge ring_clk) begin
      if (!ring_rst_n) begin
        attempt_limit <= 4'd4;
      end else if (store_write) begin
        attempt_limit <= frame_data[3:0];
      end else if (readback_take[0]) begin
        attempt_limit <= answer_config[0][3:0];
      end
    end

    rra_config_link #(
      .CONFIG_WIDTH (4),
      .STATUS_WIDTH (16),
      .RESET_VALUE  (4'd4)
    ) u_link_core (
      .ring_clk        (ring_clk),
      .ring_rst_n      (ring_rst_n && dest_up[0]),
      .request         (pending[0]),
      .request_write   (op_write),
      .request_config  (attempt_limit),
      .request_clear   (op_clear),
      .done            (link_done[0]),
      .answer_valid    (answer_valid[0]),
      .answer_config   (config_answer),
      .answer_status   (status_answer),
      .dest_clk        (dest_clk[0]),
      .dest_rst_n      (dest_rst_n[0]),
      .events          (status_events),
      .cfg_valid       (dest_cfg_valid[0]),
      .config_value    (dest_config[0][3:0])
    );

    assign dest_config[0][15:4] = 12'h000;
    assign answer_config[0] = {12'h000, config_answer};
    assign answer_status[0] = status_answer;
  end else begin : g_channel
    logic [2:0]  edc_latency;
    logic [7:0]  window_start;
    logic [7:0]  window_end;
    logic [15:0] core_config_answer;
    logic [3:0]  core_status_answer;
    logic [2:0]  lane0_config_answer;
    logic        lane0_status_answer;
    logic [2:0]  lane1_config_answer;
    logic        lane1_status_answer;

    always_comb begin
      address_known = 1'b1;
      address_writable = 1'b0;
      address_status = 1'b0;
      read_value = 16'h0000;
      write_targets = 3'b000;
      case (frame_address)
        8'h00: begin
          address_writable = 1'b1;
          read_value = {13'h0000, edc_latency};
          write_targets = 3'b110;
        end
        8'h01: begin
          address_writable = 1'b1;
          read_value = {8'h00, window_start};
          write_targets = 3'b001;
        end
        8'h02: begin
          address_writable = 1'b1;
          read_value = {8'h00, window_end};
          write_targets = 3'b001;
        end
        8'h03: begin
          address_status = 1'b1;
          write_targets = 3'b111;
        end
        8'h04: read_value = 16'h0001;
        default: address_known = 1'b0;
      endcase
    end

    always_ff @(posedge ring_clk) begin
      if (!ring_rst_n) begin
        edc_latency <= 3'd4;
        window_start <= 8'd16;
        window_end <= 8'd48;
      end else if (store_write) begin
        case (frame_address)
          8'h00: edc_latency <= frame_data[2:0];
          8'h01: window_start <= frame_data[7:0];
          default: window_end <= frame_data[7:0];
        endcase
      end else begin
        if (readback_take[0]) begin
          {window_end, window_start} <= answer_config[0];
        end
        if (readback_take[1]) begin
          edc_latency <= answer_config[1][2:0];
        end else if (readback_take[2]) begin
          edc_latency <= answer_config[2][2:0];
        end
      end
    end

    // status bits 5 to 2 are core events, bit 0 and bit 1 the lane overflows
    rra_config_link #(
      .CONFIG_WIDTH (16),
      .STATUS_WIDTH (4),
      .RESET_VALUE  ({8'd48, 8'd16})
    ) u_link_core (
      .ring_clk        (ring_clk),
      .ring_rst_n      (ring_rst_n && dest_up[0]),
      .request         (pending[0]),
      .request_write   (op_write),
      .request_config  ({window_end, window_start}),
      .request_clear   (op_clear[5:2]),
      .done            (link_done[0]),
      .answer_valid    (answer_valid[0]),
      .answer_config   (core_config_answer),
      .answer_status   (core_status_answer),
      .dest_clk        (dest_clk[0]),
      .dest_rst_n      (dest_rst_n[0]),
      .events          (status_events[5:2]),
      .cfg_valid       (dest_cfg_valid[0]),
      .config_value    (dest_config[0])
    );

    rra_config_link #(
      .CONFIG_WIDTH (3),
      .STATUS_WIDTH (1),
      .RESET_VALUE  (3'd4)
    ) u_link_lane0 (
      .ring_clk        (ring_clk),
      .ring_rst_n      (ring_rst_n && dest_up[1]),
      .request         (pending[1]),
      .request_write   (op_write),
      .request_config  (edc_latency),
      .request_clear   (op_clear[0]),
      .done            (link_done[1]),
      .answer_valid    (answer_valid[1]),
      .answer_config   (lane0_config_answer),
      .answer_status   (lane0_status_answer),
      .dest_clk        (dest_clk[1]),
      .dest_rst_n      (dest_rst_n[1]),
      .events          (status_events[0]),
      .cfg_valid       (dest_cfg_valid[1]),
      .config_value    (dest_config[1][2:0])
    );

    rra_config_link #(
      .CONFIG_WIDTH (3),
      .STATUS_WIDTH (1),
      .RESET_VALUE  (3'd4)
    ) u_link_lane1 (
      .ring_clk        (ring_clk),
      .ring_rst_n      (ring_rst_n && dest_up[2]),
      .request         (pending[2]),
      .request_write   (op_write),
      .request_config  (edc_latency),
      .request_clear   (op_clear[1]),
      .done            (link_done[2]),
      .answer_valid    (answer_valid[2]),
      .answer_config   (lane1_config_answer),
      .answer_status   (lane1_status_answer),
      .dest_clk        (dest_clk[2]),
      .dest_rst_n      (dest_rst_n[2]),
      .events          (status_events[1]),
      .cfg_valid       (dest_cfg_valid[2]),
      .config_value    (dest_config[2][2:0])
    );

    assign dest_config[1][15:3] = 13'h0000;
    assign dest_config[2][15:3] = 13'h0000;
    assign answer_config[0] = core_config_answer;
    assign answer_config[1] = {13'h0000, lane0_config_answer};
    assign answer_config[2] = {13'h0000, lane1_config_answer};
    assign answer_status[0] = {10'h000, core_status_answer, 2'b00};
    assign answer_status[1] = {15'h0000, lane0_status_answer};
    assign answer_status[2] = {14'h0000, lane1_status_answer, 1'b0};
  end

  // sequencing
  // readback after a ring reset comes first, then refreshes of destinations
  // that left reset, then the host's frame
  logic [DESTS-1:0] readback_pending;
  logic [DESTS-1:0] refresh_pending;
  logic [15:0]      status_collected;
  logic             frame_for_node;
  logic             frame_error;
  logic             respond;
  logic [15:0]      response_data;

  assign frame_for_node = ring_in_valid && !ring_in_data[30] && (ring_in_data[28:25] == 4'd0);
  assign frame_error = !address_known || (frame_write && !address_writable && !address_status);
  assign store_write = (op == OP_NONE) && !(|(readback_pending & dest_up)) && !(|(refresh_pending & dest_up))
                       && frame_held && !frame_error && frame_write && address_writable;

  always_comb begin
    status_collected = '0;
    for (int d = 0; d < DESTS; d++) begin
      if (link_done[d]) begin
        status_collected = status_collected | answer_status[d];
      end
    end
  end

  logic [15:0] status_value;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      op <= OP_NONE;
      op_write <= 1'b0;
      op_clear <= '0;
      pending <= '0;
      readback_pending <= '1;
      refresh_pending <= '0;
      frame_held <= 1'b0;
      respond <= 1'b0;
    end else begin
      respond <= 1'b0;

      if (frame_for_node && !frame_held) begin
        frame_held <= 1'b1;
      end

      for (int d = 0; d < DESTS; d++) begin
        if (!dest_up[d]) begin
          pending[d] <= 1'b0;
          readback_pending[d] <= 1'b0;
          refresh_pending[d] <= 1'b1;
        end else if (link_done[d]) begin
          pending[d] <= 1'b0;
          if (op == OP_READBACK) begin
            readback_pending[d] <= 1'b0;
            refresh_pending[d] <= !answer_valid[d];
          end else if (op_write) begin
            refresh_pending[d] <= 1'b0;
          end
        end
      end

      case (op)
        OP_NONE: begin
          if (|(readback_pending & dest_up)) begin
            op <= OP_READBACK;
            op_write <= 1'b0;
            op_clear <= '0;
            pending <= readback_pending & dest_up;
          end else if (|(refresh_pending & dest_up)) begin
            op <= OP_REFRESH;
            op_write <= 1'b1;
            op_clear <= '0;
            pending <= refresh_pending & dest_up;
          end else if (frame_held) begin
            if (frame_error || !(frame_write || address_status)) begin
              respond <= 1'b1;
              frame_held <= 1'b0;
            end else begin
              op <= OP_HOST;
              op_write <= !address_status;
              op_clear <= (address_status && frame_write) ? frame_data : '0;
              pending <= write_targets & dest_up;
            end
          end
        end
        default: begin
          if (pending == '0) begin
            op <= OP_NONE;
            if (op == OP_HOST) begin
              respond <= 1'b1;
              frame_held <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if ((op == OP_NONE) && frame_held) begin
      status_value <= '0;
    end else begin
      status_value <= status_value | status_collected;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (frame_for_node && !frame_held) begin
      frame_write <= ring_in_data[31];
      frame_address <= ring_in_data[23:16];
      frame_data <= ring_in_data[15:0];
    end
  end

  // ring output
  assign response_data = address_status ? status_value : read_value;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= respond || (ring_in_valid && !frame_for_node);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (respond) begin
      ring_out_data <= {frame_write, 1'b1, frame_error, 4'd0, 1'b0, frame_address, frame_error ? frame_data : response_data};
    end else if (ring_in_data[30]) begin
      ring_out_data <= ring_in_data;
    end else begin
      ring_out_data <= {ring_in_data[31:29], ring_in_data[28:25] - 4'd1, ring_in_data[24:0]};
    end
  end

endmodule
