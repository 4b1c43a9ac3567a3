module rra_reissue_arbiter (
  input  logic            cclk,
  input  logic            rst_n,

  // reissue queue heads of the channels
  input  logic [7:0]      request_valid,
  input  logic [7:0][7:0] request_tag,
  output logic [7:0]      request_accept,

  // scheduler port
  output logic            sched_reissue_valid,
  input  logic            sched_reissue_ready,
  output logic [2:0]      sched_reissue_channel,
  output logic [7:0]      sched_reissue_tag
);

  logic [7:0]      request_valid_q;
  logic [7:0][7:0] request_tag_q;
  logic [2:0]      pointer;
  logic [7:0]      accept_delayed;
  logic            accepted;
  logic            load;
  logic [7:0]      offered;
  logic [7:0]      candidates;
  logic [2:0]      start;
  logic [7:0]      rotated;
  logic [2:0]      offset;
  logic [2:0]      choice;

  // request registers near the port
  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      request_valid_q <= '0;
    end else begin
      request_valid_q <= request_valid;
    end
  end

  always_ff @(posedge cclk) begin
    request_tag_q <= request_tag;
  end

  // acceptance
  assign accepted = sched_reissue_valid & sched_reissue_ready;
  assign load = !sched_reissue_valid | sched_reissue_ready;

  // skip a channel for two edges after its acceptance, because the pop pulse
  // and the request sample are both registered and its old head is still seen
  assign offered = sched_reissue_valid ? 8'(1) << sched_reissue_channel : '0;
  assign candidates = request_valid_q & ~offered & ~request_accept & ~accept_delayed;

  // round robin from the pointer, or from one past an offer being accepted
  assign start = sched_reissue_valid ? sched_reissue_channel + 3'd1 : pointer;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rotated[i] = candidates[start + 3'(i)];
    end
  end

  always_comb begin
    offset = '0;
    for (int i = 7; i >= 0; i--) begin
      if (rotated[i]) begin
        offset = 3'(i);
      end
    end
  end

  assign choice = start + offset;

  // offer and pointer
  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      sched_reissue_valid <= 1'b0;
      sched_reissue_channel <= '0;
      sched_reissue_tag <= '0;
      pointer <= '0;
      request_accept <= '0;
      accept_delayed <= '0;
    end else begin
      request_accept <= accepted ? offered : '0;
      accept_delayed <= request_accept;
      if (accepted) begin
        pointer <= sched_reissue_channel + 3'd1;
      end
      if (load) begin
        sched_reissue_valid <= |candidates;
      end
      if (load && |candidates) begin
        sched_reissue_channel <= choice;
        sched_reissue_tag <= request_tag_q[choice];
      end
    end
  end

endmodule
