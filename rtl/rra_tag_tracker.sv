module rra_tag_tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lane_rst_n,
  input  logic         scan_en,

  // configuration
  input  logic         cfg_valid,
  input  logic [7:0]   window_start,
  input  logic [7:0]   window_end,

  // read tags
  input  logic         tag_valid,
  input  logic [7:0]   tag,

  // joined bursts
  input  logic         join_valid,
  input  logic [255:0] join_data,
  input  logic         join_edc_error,
  input  logic         lane_error,
  input  logic         join_open,

  // records
  output logic         burst_valid,
  output logic [255:0] burst_data,
  output logic [7:0]   burst_tag,
  output logic [1:0]   burst_status,
  output logic         burst_hold,

  // status events
  output logic         timeout_event,
  output logic         window_event,
  output logic         overflow_event
);

  localparam int TAGS = 64;

  localparam logic [1:0] STATUS_GOOD = 2'd0;
  localparam logic [1:0] STATUS_EDC = 2'd1;
  localparam logic [1:0] STATUS_TIMEOUT = 2'd2;
  localparam logic [1:0] STATUS_LANE = 2'd3;

  typedef enum logic [1:0] {
    PHASE_MATCH,
    PHASE_FAIL,
    PHASE_DRAIN
  } phase_t;

  logic active_n;

  assign active_n = rst_n;

  // a lane reset is taken through a synchronizer here, because its
  // assertion is asynchronous and it steers the phase logic directly
  logic lane_running;
  logic lane_held;

  rra_sync u_lane_reset_sync (
    .clk (clk),
    .d   (lane_rst_n),
    .q   (lane_running)
  );

  // tags that arrive before the configuration refresh are accepted and
  // failed, so a pending refresh holds the fail phase like a lane reset
  assign lane_held = !lane_running || !cfg_valid;

  // input register
  logic       arrival;
  logic [7:0] arrival_tag;

  always_ff @(posedge clk) begin
    if (!active_n) begin
      arrival <= 1'b0;
    end else begin
      arrival <= tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_tag <= tag;
  end

  // tag fifo with arrival times
  logic [8:0] now;
  logic [6:0] count;
  logic [5:0] write_index;
  logic [5:0] next_read_index;
  logic       push;
  logic       pop;
  logic       head_valid;
  logic [7:0] head_tag;
  logic [8:0] head_age;

  logic [TAGS-1:0] entry_clk;
  logic [16:0]     stored [TAGS];
  logic [7:0]      next_tag;
  logic [8:0]      next_time;

  assign head_valid = count != 7'd0;
  assign push = arrival && (count != 7'(TAGS));

  for (genvar i = 0; i < TAGS; i++) begin : g_entry
    rra_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_index == 6'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [16:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= {arrival_tag, now};
    end

    assign stored[i] = value;
  end

  assign {next_tag, next_time} = stored[next_read_index];

  always_ff @(posedge clk) begin
    if (!active_n) begin
      now <= 9'd0;
      count <= 7'd0;
      write_index <= 6'd0;
      next_read_index <= 6'd1;
    end else begin
      now <= now + 9'd1;
      count <= count + 7'(push) - 7'(pop);
      if (push) begin
        write_index <= write_index + 6'd1;
      end
      if (pop) begin
        next_read_index <= next_read_index + 6'd1;
      end
    end
  end

  // head of the fifo, held with its age in a register
  always_ff @(posedge clk) begin
    if (pop && (count != 7'd1)) begin
      head_tag <= next_tag;
      head_age <= now - next_time + 9'd1;
    end else if ((pop || !head_valid) && push) begin
      head_tag <= arrival_tag;
      head_age <= 9'd1;
    end else begin
      head_age <= head_age + 9'd1;
    end
  end

  // window decisions
  phase_t phase;
  logic   matching;
  logic   head_early;
  logic   head_late;
  logic   matched;
  logic   early;
  logic   timeout;
  logic   start;
  logic   fail_pop;

  assign matching = phase == PHASE_MATCH;
  assign head_early = head_age < {1'b0, window_start};
  assign head_late = head_age > {1'b0, window_end};
  assign matched = matching && join_valid && head_valid && !head_early && !head_late;
  assign early = matching && join_valid && (!head_valid || head_early);
  assign timeout = matching && head_valid && head_late && !lane_error;
  assign start = matching && (lane_error || timeout || early || lane_held);
  assign fail_pop = (phase == PHASE_FAIL) && head_valid;
  assign pop = matched || (start && head_valid) || fail_pop;

  // resynchronization
  // quiet counts cycles since the last tag that will be failed arrived; a
  // held lane reset counts as an arrival in every cycle
  logic [8:0] quiet;
  logic       fail_done;
  logic       drain_done;

  // both ends carry the lateness margin, so a burst up to that late after its
  // window is dropped and tags kept through the drain open after it
  localparam logic [8:0] LATE_MARGIN = 9'd8;

  assign fail_done = !lane_held && (count == 7'd0) && !arrival && (quiet > ({1'b0, window_end} - {1'b0, window_start} + LATE_MARGIN));
  assign drain_done = quiet >= ({1'b0, window_end} + LATE_MARGIN);

  // tags kept through a drain are failed by the next start, so a start takes
  // its quiet count from the last arrival of any phase
  logic [8:0] since_arrival;

  always_ff @(posedge clk) begin
    if (!active_n || arrival || lane_held) begin
      since_arrival <= 9'd1;
    end else if (since_arrival != 9'h1ff) begin
      since_arrival <= since_arrival + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!active_n) begin
      phase <= PHASE_FAIL;
      quiet <= 9'd1;
    end else begin
      if ((arrival && (phase != PHASE_DRAIN)) || lane_held) begin
        quiet <= 9'd1;
      end else if (start) begin
        quiet <= (since_arrival == 9'h1ff) ? 9'h1ff : since_arrival + 9'd1;
      end else if (quiet != 9'h1ff) begin
        quiet <= quiet + 9'd1;
      end

      case (phase)
        PHASE_MATCH: begin
          if (start) begin
            phase <= PHASE_FAIL;
          end
        end
        PHASE_FAIL: begin
          if (fail_done) begin
            phase <= drain_done ? PHASE_MATCH : PHASE_DRAIN;
          end
        end
        default: begin
          if (lane_held) begin
            phase <= PHASE_FAIL;
          end else if (drain_done) begin
            phase <= PHASE_MATCH;
          end
        end
      endcase
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!active_n) begin
      burst_valid <= 1'b0;
      burst_hold <= 1'b1;
      burst_tag <= 8'h00;
      timeout_event <= 1'b0;
      window_event <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      burst_valid <= pop;
      burst_hold <= !matching || (!join_open && !lane_error);
      timeout_event <= timeout;
      window_event <= early;
      overflow_event <= arrival && (count == 7'(TAGS));
      if (pop) begin
        burst_tag <= head_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (matched) begin
      burst_data <= join_data;
    end
    if (matched) begin
      burst_status <= join_edc_error ? STATUS_EDC : STATUS_GOOD;
    end else if (start && lane_error) begin
      burst_status <= STATUS_LANE;
    end else begin
      burst_status <= STATUS_TIMEOUT;
    end
  end

endmodule
