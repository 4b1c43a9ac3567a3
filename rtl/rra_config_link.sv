module rra_config_link #(
  parameter int CONFIG_WIDTH = 16,
  parameter int STATUS_WIDTH = 16,
  parameter logic [CONFIG_WIDTH-1:0] RESET_VALUE = '0
) (
  // ring side
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    request,
  input  logic                    request_write,
  input  logic [CONFIG_WIDTH-1:0] request_config,
  input  logic [STATUS_WIDTH-1:0] request_clear,
  output logic                    done,
  output logic                    answer_valid,
  output logic [CONFIG_WIDTH-1:0] answer_config,
  output logic [STATUS_WIDTH-1:0] answer_status,

  // destination side
  input  logic                    dest_clk,
  input  logic                    dest_rst_n,
  input  logic [STATUS_WIDTH-1:0] events,
  output logic                    cfg_valid,
  output logic [CONFIG_WIDTH-1:0] config_value
);

  // four-phase handshake; the request side holds its data while req is high
  // and the destination holds its answer while ack is high, so the ring side
  // takes the answer straight from the destination's registers on done
  logic                    req;
  logic                    req_synced;
  logic                    ack;
  logic                    ack_synced;
  logic                    held_write;
  logic [CONFIG_WIDTH-1:0] held_config;
  logic [STATUS_WIDTH-1:0] held_clear;

  rra_sync u_req_sync (
    .clk (dest_clk),
    .d   (req),
    .q   (req_synced)
  );

  rra_sync u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_synced)
  );

  // ring side
  assign done = req && ack_synced;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      req <= 1'b0;
    end else if (done) begin
      req <= 1'b0;
    end else if (request && !ack_synced) begin
      req <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!req) begin
      held_write <= request_write;
      held_config <= request_config;
      held_clear <= request_clear;
    end
  end

  // destination side
  logic                    take;
  logic [STATUS_WIDTH-1:0] status;
  logic [STATUS_WIDTH-1:0] status_after;

  assign take = req_synced && !ack;
  assign status_after = (status & ~(take ? held_clear : '0)) | events;

  always_ff @(posedge dest_clk) begin
    if (!dest_rst_n) begin
      ack <= 1'b0;
      cfg_valid <= 1'b0;
      config_value <= RESET_VALUE;
      status <= '0;
    end else begin
      ack <= req_synced;
      status <= status_after;
      if (take && held_write) begin
        cfg_valid <= 1'b1;
        config_value <= held_config;
      end
    end
  end

  always_ff @(posedge dest_clk) begin
    if (take) begin
      answer_valid <= cfg_valid || held_write;
      answer_config <= held_write ? held_config : config_value;
      answer_status <= status_after;
    end
  end

endmodule
